# Release 1.0 at grade 8

`make results` (`flow/results.sh`, `SLOTS=18`) on commit 96489f6, from a clean clone of the
repository with an empty build folder, started 2026-12-23 03:57 and ended 06:06, 2 hours 9 minutes later; every step
ran, side by side where the machine allowed. Its RTL is that of a07740e: the long handshakes
registered (runs/2026-12-23-full-pnr-9.md), the busiest-bank admission gate and the lanes'
one-hot bank requests.

## Steps

| Step | Result | Wall | Key figures |
|---|---|---|---|
| synth | PASS | 694 s | 56,264 LUT4, 43,020 flops, 3,807 CCU2C, 205 DP16KD (`-nowidelut`) |
| pnr, seeds 1 to 4 | FAIL (core clock) | placement 940 to 1,078 s, routing 3,369 to 5,872 s | core 89.88, 87.89, 86.83, 83.06 MHz against 90; the other clocks met on every seed; hold 0 violations on every seed |
| unit-resources | PASS | 4 s | 71,634 LUT4, 42,933 flops, 205 EBRs on seed 1, equal to nextpnr's counts |
| netlist-routed | PASS | 950 s | `smoke` on the routed netlist of seed 1, build 14.9 minutes and 5.6 GB |
| netlist-smoke | PASS | 2,141 s | `smoke` on the synthesized netlist, build 30.5 minutes and 4.0 GB |
| tb-top-all | PASS | 293 s | 24 of 24 scenarios |
| tb-top-70mhz | PASS | 227 s | seven scenarios at the 70 MHz core |
| coverage | PASS | 86 s | 1,739 of 1,820 RTL lines, 95.5% against 90% |
| mutants | PASS | 75 s | every planted fault of the table caught |
| tb-units | PASS | 757 s | every unit testbench and the planted search-cell faults |
| pins | PASS | 25 s | 89 port bits on their balls, every clock met, the crossing and hold checks' planted faults caught |
| model | PASS | 1,438 s | 8 Murphi runs pass, 12 planted variants fail as expected |
| fourstate | FAIL | 292 s | `store_valid`, `event_corrected`, `event_uncorrectable` and `bank_read_strobe` unknown after the release |
| pack | PASS | 22 s | 69,068 LUT4 (82%), 43,020 flops |
| model-tests | PASS | 47 s | 341 passed, 3 expected failures |
| ooc-all | PASS | 415 s | the table below |

## Simulation figures

| Scenario | 90 MHz core | 70 MHz core |
|---|---|---|
| `full_rate` | 17.08M rows/s, worst row 2.776 us | 16.84M rows/s, worst row 3.927 us |
| `credits_rate` at 0.7, 0.95, 1.2 us | 17.17M, 17.15M, 17.18M rows/s, worst row 2.742 us | 17.13M, 17.07M, 16.77M rows/s |
| `one_bank_change`, steady one-bank rows | 0 of 1,919 over 4 us, worst 2.579 us | 0 of 1,924 over 4 us, worst 3.003 us |
| `single_bank` | 3.66M rows/s, worst row 2.524 us | |
| `switch` | 539.8 us to not busy, `LOAD_CYCLES` 67,185 | |
| `link_drop` | relocked 0.879 us, first resent row keyed 2.961 us after the link returns | |

## Place and route

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Core endpoints over 11.111 ns |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,022 s | 3,695 s | 89.88 | 141.10 | 108.64 | 97.57 | 84.92 | 0 | 1 |
| 2 | 1,015 s | 3,369 s | 87.89 | 131.89 | 103.89 | 102.93 | 83.51 | 0 | 7 |
| 3 | 940 s | 5,623 s | 86.83 | 134.17 | 102.61 | 97.33 | 82.32 | 0 | 4 |
| 4 | 1,078 s | 5,872 s | 83.06 | 133.67 | 99.53 | 101.19 | 80.23 | 0 | 18 |

On seed 1 the one endpoint over the period is the search's store-valid flag crossing the die into
the key packer's invalid-job logic (11.13 ns). On seed 2 the seven are the same flag (five), the
busiest-bank gate's count (11.24 ns, a 32-input OR and a 3.96 ns net into its increment) and one
lane's pick-to-choice loop (11.15 ns). On seed 3 the four are one path: the search's reset copy into its lookup-ready flag, which gates the parser's pop combinationally, 3.87 and 5.06 ns of net (11.52 ns). On seed 4 the eighteen are the busiest-bank gate into its own count and into the parser's hold (11.75 to 12.04 ns), the store-valid flag into the packer (11.60 ns) and the same lookup-ready path (11.22 ns). The crossing check accepts every synchronized
crossing within its bound on every seed and fails only bound M of the key FIFO, whose write clock
is the core clock. The placement picture of seed 1 is `runs/2026-12-23-release-1.0-placement.png`.

## Out of context

`make ooc-all` at grade 8, a third above each clock (120 MHz core units, 114.3 MHz link units,
166.7 MHz sdram, 66.7 MHz control), seeds 1 to 4:

| Unit | Clock | Fmax MHz by seed | Met on |
|---|---|---|---|
| lane | core | 123.21, 123.79, 129.87, 126.97 | 4 of 4 |
| store (EBRs placed freely) | core | 102.03, 105.64, 98.88, 107.07 | 0 of 4 |
| top table | core | 123.05, 118.50, 117.00, 124.36 | 2 of 4 |
| parser with the row FIFO's read side | core | 126.73, 143.12, 144.26, 149.16 | 4 of 4 |
| reorder buffer and packers | core | 102.92, 118.67, 121.49, 109.53 | 1 of 4 |
| link receiver | rx word | 104.80, 111.14, 103.92, 112.78 (grade 7: 97.31, 94.63, 95.77, 92.51) | 0 of 4 |
| link transmitter | tx word | 100.49, 94.10, 96.37, 102.87 (grade 7: 81.67, 76.53, 83.57, 75.96) | 0 of 4 |
| sdram unit | sdram | 138.87, 142.01, 148.02, 126.41 | 0 of 4 |
| control | ctrl | 120.16, 117.12, 102.06, 119.55 | 4 of 4 |

The store met 120 MHz on seeds 1 and 2 with its EBRs bound as in the whole design (122.74 and
122.13 MHz at 856b9d2, `PREPLACE=flow/ooc/store_floorplan.py`); with them free its EBR outputs into
the bus register limit it.

## What failed and what followed

The core clock missed 90 MHz by 0.12 MHz on the committed seed. Its one failing path, the
store-valid flag into the packer, now goes through a copy register beside the packer (542f330),
since the flag changes only while the core is empty. The four-state run failed because the sdram
unit's new output stage had a reset but no power-up value, and in the first cycle the core's reset
copies and the search's entry register saw it unknown, which the store's valid flag, kept through
a core reset, then held; the stage now has power-up values (d4b3cd9) and the four-state run passes
there. After the release, one lane's context-state loop was cut from eleven LUT levels to seven in the whole design (7264792), not yet routed.

## After the release: all five clocks met on seed 3 (a6637ce)

`make pnr SEEDS="1 2 3 4"` on a6637ce, whose RTL adds to the release the packer's copy of the
store-valid flag (542f330), the sdram output stage's power-up values (d4b3cd9) and nothing else:

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 845 s | 4,345 s | 88.70 | 130.29 | 96.84 | 90.04 | 77.50 | 0 | bound M of the key FIFO not shown |
| 2 | 1,061 s | 3,852 s | 87.04 | 140.79 | 96.63 | 91.12 | 76.10 | 0 | bound M of the key FIFO not shown |
| 3 | 1,033 s | 3,816 s | 91.25 met | 132.17 | 90.40 | 92.58 | 73.02 | 0 | passes: every crossing within its bound, bound M of every FIFO shown |
| 4 | | stopped | | | | | | | |

Seed 3 meets every clock, hold and the crossing check, the first route of the whole design that
does (placement picture `runs/2026-12-23-post-release-seed3-placement.png`). The committed seed
misses by one endpoint (11.27 ns) and seed 2 by two (11.49 ns); both paths run through the core's
dropped-row decision, which compares a row's epoch, read from the row FIFO's output register or
the admission unit's epoch, with the current one and feeds the credit hold's count and the parser's
arrival enable. Seed 4 was stopped after 74 minutes of routing with 61,000 arcs left, to end the
session's runs. The lane's context-state change (7264792) came after this route and has not been
routed.
