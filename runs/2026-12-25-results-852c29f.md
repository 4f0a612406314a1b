# make results on 852c29f, a new machine

852c29f has the RTL of dddb781. The commits after dddb781 change only the flow's checking (82cd91a:
the routed-netlist DP16KD model with OUTREG, and the endpoint timing of an EBR's output register
and of an I/O cell's output register), documents and run records. `make results` rebuilt it from
a clean clone with an empty build folder (`SLOTS=15`) on a newly laid machine, from 12:46 to
15:26, beside `.ci/run` on another clone for its first 37 minutes. 17 of 19 steps passed. The two
failures are the known misses of dddb781.

| Step | Result | Figures |
|---|---|---|
| synth | PASS, 715 s | 57,864 LUT4, 48,151 flops, 205 EBRs |
| pnr-seed1 | FAIL | core 89.17 MHz, one endpoint over 11.111 ns (11.21 ns); crossing check 4 problems on the missed write clock |
| pnr-seed2 | PASS, 8,677 s | every clock met, core 93.08 MHz, hold 0, 86 crossings within bound |
| pnr-seed3 | PASS, 7,839 s | every clock met, core 97.67 MHz, hold 0, 86 crossings within bound, endpoint status 0 |
| pnr-seed4 | PASS, 8,063 s | every clock met, core 91.63 MHz, hold 0, 86 crossings within bound |
| tb-top-all | PASS, 1,044 s | 49 of 49; `credits_rate` 17.16M, 17.16M and 17.13M rows/s; worst acknowledgement 490.3 ns; relock 0.880 us |
| tb-top-70mhz | FAIL | 31 of 32; `credits_rate` 16.83M, 16.92M and 15.86M rows/s at 0.7, 0.95 and 1.2 us |
| coverage | PASS | 2,257 of 2,355 RTL lines, 95.8% |
| mutants, tb-units, pins, model, fourstate, pack, model-tests | PASS | pack 71,032 LUT4; 353 model tests passed, 8 expected failures |
| unit-resources | PASS | 73,846 LUT4, 48,064 flops, 205 EBRs, 867 RAMW on seed 3 |
| netlist-smoke | PASS, 2,212 s | `smoke` on the synthesized netlist |
| netlist-routed | PASS, 1,201 s | `smoke` on the routed netlist of seed 3 |
| ooc-all | PASS, 742 s | every unit on seeds 1 to 4 but ooc_sdram at grade 8 on seed 4 (135.70 against 166.7 MHz) and link_rx_unit rx_clk at grade 7 on seed 4 (113.38 against 114.3 MHz) |

Every clock figure, hold count, crossing count and simulation figure equals that of
runs/2026-12-25-results-dddb781.md. The placement checksums are 0xd4138701, 0x6e4027d0,
0xefea3c06 and 0x33cbc174 for seeds 1 to 4. Seed 3's placement picture is byte for byte the one
committed as runs/2026-12-25-results-dddb781-placement.png (compared with `cmp`), so no second
copy is kept. The steps that failed on dddb781 in the flow's own checking (the endpoint check on
seeds 2 and 3, and the routed netlist smoke run) pass here without a manual rerun.

Placement took 869 to 1,263 s and routing 5,710 to 7,365 s a seed, against 713 to 921 s and
3,537 to 4,872 s on the machine of the dddb781 run, for the same results; the step limit of 5 h
still leaves room.

`.ci/run` on a clean clone of 852c29f with an empty environment passed in 2,339 s while this run
shared the machine.
