# make results on dddb781

dddb781 holds every repair of the faults found at the pins after release 1.1 (README, section
"Repairs after release 1.1") and the reworked sdram unit. `make results` rebuilt it from a clean
clone with an empty build folder (`SLOTS=15`), from 10:06 to 11:56, beside `.ci/run` on another
clone and a few bisection runs. 14 of 19 steps passed. Two of the five failures were in the flow's
own checking and were mended afterwards (82cd91a), one is a timing miss on seed 1 and one a rate
miss at the 70 MHz core.

| Step | Result | Figures |
|---|---|---|
| synth | PASS, 636 s | 57,864 LUT4, 48,151 flops, 205 EBRs |
| pnr-seed1 | FAIL | core 89.17 MHz, one endpoint 0.10 ns over 11.111 ns; the crossing check cannot show bound M of the key FIFOs on a missed write clock |
| pnr-seed2 | FAIL in the endpoint check only | every clock met (core 93.08 MHz), hold 0, 86 crossings within bound |
| pnr-seed3 | FAIL in the endpoint check only | every clock met (core 97.67 MHz), hold 0, 86 crossings within bound |
| pnr-seed4 | PASS | every clock met (core 91.63 MHz), hold 0, 86 crossings within bound |
| tb-top-all | PASS, 810 s | 49 of 49 scenarios |
| tb-top-70mhz | FAIL | 31 of 32; `credits_rate` 15.86M rows/s at 1.2 us (runs/2026-12-25-credits-rate-70mhz.md) |
| coverage | PASS | 95.8% of 2,355 RTL lines |
| mutants, tb-units, pins, model, fourstate, pack, model-tests | PASS | pack 71,032 LUT4 (84%); 353 model tests passed, 8 expected failures |
| unit-resources | PASS | 73,846 LUT4, 48,064 flops, 205 EBRs on seed 1, equal to nextpnr's counts |
| netlist-smoke | PASS | `smoke` on the synthesized netlist |
| netlist-routed | FAIL at the Verilator build | the routed-netlist DP16KD model stopped on OUTREG |
| ooc-all | PASS | lane, store and table meet 120 MHz on seeds 1 to 4; ooc_sdram at grade 8 misses 166.7 MHz on seed 4 (135.70 MHz); link_rx_unit at grade 7 misses on seed 4 (113.38 MHz) |

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 751 s | 3,537 s | 89.17 | 153.28 | 105.84 | 134.37 | 90.24 | 0 |
| 2 | 921 s | 4,872 s | 93.08 | 155.93 | 97.32 | 129.12 | 90.12 | 0 |
| 3 | 713 s | 4,503 s | 97.67 | 154.66 | 97.29 | 127.47 | 90.67 | 0 |
| 4 | 772 s | 4,481 s | 91.63 | 135.72 | 98.76 | 130.43 | 89.25 | 0 |

Seed 1's one failing endpoint is the probe loop from a store bank's grant into lane 1, 11.21 ns
with 9.74 ns of routing, two of its wires crossing to a slice of the lane at row 87 and back
(4.20 and 2.90 ns). Release 1.1 kept 3.6 to 8.9% on this loop, and the same RTL of the lanes and
store meets on the other three seeds with 1.8 to 8.5%. No seed stalled in routing.

The endpoint check failed on seeds 2 and 3 because `flow/endpoints.py` did not know the clock to
output of an EBR's output register (0.72 ns, the upload buffer since the sdram rework) or the setup
of an I/O cell's output register (0.10 ns, TXDATA0 of the SDRAM data pins), and its worst sdram
arrival differed from nextpnr's (6.17 against 6.47 ns on seed 3). With both delays (82cd91a) the
script matches nextpnr on every clock of all four seeds, and seed 3 timed again from its routed
netlist through `flow/pnr.sh` (`PLACED=... PLACED_JSON=routed.json`) passes every check with status 0.

```
nextpnr routing: router1, 111 s, exit 0            (seed 3 timed again, no arc routed)
$glbnet$core_clk                              90.00        97.67  met
check_crossings: 86 synchronized crossings within their bounds
hold: 0 violations
clock $glbnet$sdram_clock: 5619 endpoints, worst arrival 6.47 ns, nextpnr's critical path 6.47 ns, period 8.000 ns
```

The routed-netlist DP16KD model now has the output register (82cd91a). `make netlist-routed` with
it passes `smoke` on the routed netlist of seed 1 (13 minutes, 6.0 GB) and of seed 3.

The committed seed of this build is seed 3, the one with most margin on the core clock, and
`flow/results.sh` now takes the resource table and the routed smoke run from it. The crossing count
rose from 82 to 86 with the injection answer and the store-valid synchronizer into the sdram unit.
The placement picture of seed 3 is `runs/2026-12-25-results-dddb781-placement.png`.
