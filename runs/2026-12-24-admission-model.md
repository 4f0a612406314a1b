# Admission model at the RTL's window and core counts

The admission model's `DESIGN` and `HOT_BANK` rules still carried the window of 1,770 ns + 136
cycles, and its core was counted from the plan: top table 21 cycles, parser 8 cycles to the first
lookup, a lookup requested in the cycle after it left the top table, and a release in the cycle of
its last result. Its figures in the specification were therefore those of an older and faster
core than the RTL.

## Change

The receive and core latencies now sit in a `Core` carried by each rule. `BUILT_CORE` holds the
counts of the specification's latency table (section "Latency"), and `PREVIOUS_CORE` keeps the
earlier ones, so that every table of the specification made before this change still reproduces
with `--previous`. The design rules moved to the window of the RTL.

| Constant | Before (f6988ab) | Now (1bc1768) | Where the value comes from |
|---|---|---|---|
| `DESIGN`, `HOT_BANK`, `HOT_ONE_EPOCH` window | 1,770 ns + 136 cycles | 1,600 ns + 146 cycles | `skn_top` parameters `WINDOW_NS` and `WINDOW_CYCLES`, converted as `WINDOW_BASE` (144, 115 and 112 cycles at 90, 72 and 70 MHz); specification, section "Credit loop" |
| `RX_PIPELINE_SECONDS` | 0.10 us | 9.8 receive words (0.114 us) | latency table, deserializer, deskew and word registers |
| `ROW_FIFO_CYCLES` (new) | 0 | 5 | latency table, row FIFO crossing (commit handshake and two read registers, after its receive word) |
| `PARSER_CYCLES`, word 0 to the last lookup | 11 (8 to the first) | 10 (7 to the first) | latency table, parser; `row_parser` starts at word 3, parses a group a cycle and pops one lookup a cycle |
| `TABLE_CYCLES` | 21 | 27 | latency table, top table |
| `DISPATCH_CYCLES` (new), table to first request | 1 | 4 | latency table, dispatch |
| `REORDER_CYCLES` (new), result port to release register | 0 | 4 | latency table, reorder |
| `PACKER_CYCLES`, release register to key FIFO write | 5 | 4 | latency table, packer |
| `REORDER_SLOTS` | 128 | 127 | specification, section "Reorder buffer and key packer" (room flag with one slot to spare) |

These were checked and kept: `PARSER_INTERVAL` 4 (`row_parser` takes word 3 of a row only while the
parse stage is in its last two groups), `LOOP_CYCLES` 9, `REPLAY_CYCLES` 5 and `RESULT_CYCLES` 2
(11 cycles from the last request to the result port), `PACKER_INTERVAL` 2, and the busiest-bank
gate's `HOT_NS` of 1,200 ns (108 and 84 cycles), 256-cycle periods, two periods with keys and the
bound applied from cycle 21 (`admission.sv`: divider in cycles 1 to 16, history in 17, bound in
18). The transmitter's constants agree with the latency table to within 0.2 transmit words and
were not changed.

The module also prints the busiest-bank, skewed-stream and window tables that had been made by
hand (`python -m skn_model.admission busiest`, `skewed`, `windows`), and its side-by-side runs take
their process count from `MODEL_PROCESSES`. Every run here had `MODEL_PROCESSES=6`. With
`--previous` at 1bc1768 the rule comparison, the busiest-bank tables and the skewed-stream table
of the specification came out digit for digit as printed before, and the window screen gave the
thresholds of 1,100 and 1,250 ns and the 15.86M rows/s at 1,200 ns and 70 MHz of the run record
"Credit window derived again".

## Results

An unloaded row with 7 probes a lookup now takes 114 core cycles in the model, the count of the
latency table for the RTL (132 cycles with 9 probes, less 2 x 9). The model's window screen, with
the busiest-bank gate and the two-level round robin on seed 1, now keeps 16M rows/s from the
window at which the top level did:

```
90 MHz | 1150 ns | 249 cycles | 15.91M / 16.01M / 14.35M
90 MHz | 1200 ns | 254 cycles | 16.44M / 16.87M / 16.56M
70 MHz | 1500 ns | 251 cycles | 16.58M / 16.32M / 15.76M
70 MHz | 1550 ns | 254 cycles | 16.65M / 16.44M / 16.33M
```

| Figure (model, 90 MHz unless stated) | Counts before, f6988ab | RTL counts, 1bc1768 | Top level |
|---|---|---|---|
| Unloaded core latency, 7 probes | 103 cycles | 114 cycles | 114 counted |
| Window screen threshold, 90 / 70 MHz | 1,100 / 1,250 ns | 1,200 / 1,550 ns | 1,200 / 1,550 ns |
| Design, 8-read steady tail over 4 us (8 seeds) | 29 of 8,000, 4.133 us | 0 of 8,000, 3.969 us | |
| Design, 12-read steady tail | 0, 3.948 us | 0, 3.823 us | |
| Design at 72 MHz, 8 / 12 reads | 2,327 / 296, 4.624 us | 1,671 / 51, 4.497 us | |
| Design at 70 MHz, 8 / 12 reads | 2,475 / 501, 4.690 us | 2,151 / 200, 4.669 us | |
| Design, lowest uniform rate, 90 / 72 / 70 MHz | 17.14M / 17.04M / 17.09M | 17.14M / 17.04M / 17.08M | |
| Design, worst uniform row | 2.088 us | 2.268 us | 2.906 us (`full_rate`) |
| Design, largest C, 90 / 72 / 70 MHz | 77 / 82 / 84 | 76 / 82 / 84 | 71 |
| Design, worst row after a change, 8 / 12 reads | 4.47 / 7.29 us | 4.65 / 7.48 us | |
| Largest core latency of uniform keys, arrival order | 113 cycles | 124 cycles | 177 cycles (`full_rate`) |
| The same, round robin and gate, seeds 1 to 4 | 167 cycles | 184 cycles | 177 cycles |
| `HOT_BANK`, steady one-bank rows over 4 us, seeds 1 to 20 | 0 (worst 3.534 us) | 3 of 38,553 (seed 2, 12 reads, 1.2 us, 4.113 us) | 0 of 1,917 |
| `HOT_BANK` at 70 MHz | 9 of 38,569 (12 reads, 0.7 us, 4.164 us) | 16 of 38,562 (seed 15, 12 reads, 0.95 us, 4.402 us) | 0 of 1,927 |
| `HOT_BANK`, lowest uniform rate, 90 / 70 MHz | 17.14M / 17.04M | 17.14M / 16.21M | 17.15M / 16.78M |
| `HOT_BANK`, lowest 8-read one-bank rate | 5.29M | 4.89M | 5.53M |
| Gate on one period, streams with rows over | 5 of 6, up to 464 rows | 6 of 6, up to 489 rows, 6.177 us | |
| Skewed streams, lowest rate, paced / gate | 16.29M / 11.35M | 13.92M / 10.26M | |
| Model tests | 341 passed, 3 xfailed | 343 passed, 6 xfailed | |

The rows before 1bc1768 at 1,770 ns are those of the earlier design, and the top-level column is
the RTL at the present window (run record "Credit window derived again"). The design's gain at
90 MHz comes from both changes: the present window with the earlier counts leaves 7 of 8,000
8-read rows over 4 us, and the earlier window with the RTL's counts 21. What still separates the
model from the RTL is arbitration. With banks that serve in arrival order, which the rule
comparison uses, the largest core latency is 53 cycles short of the top level's, and with the
round robin it is 7 cycles over.

## Tests

`make model-tests` with `MODEL_PROCESSES=6`: 343 passed, 6 xfailed, in 67 s. The expected windows
of `test_design_window` follow the new design (365, 339 and 258 cycles), `test_build_window` gained
the three conversions of 1,600 ns, and the catch tests of the status gap and of a budget that binds
on uniform keys now vary the design rule instead of the 1,770 ns one. No bound was changed.

| Test | Before | Now |
|---|---|---|
| `test_design_bounds_the_one_bank_tail_of_8_reads_at_90_mhz` | strict xfail | passes, xfail removed |
| `test_hot_bank_keeps_steady_one_bank_rows_within_4_us_at_70_mhz` | strict xfail | passes, xfail removed |
| `test_design_bounds_the_one_bank_tail_at_72_mhz` | strict xfail | strict xfail: 114 of 1,000 rows over 4 us at seed 1, worst 4.442 us |
| `test_calibration_today_keeps_the_rate_at_90_mhz` | passed | strict xfail: rate kept, worst uniform row 4.219 us against 4 us at 0.7 us |
| `test_hot_bank_keeps_steady_one_bank_rows_within_4_us_at_90_mhz` | passed | strict xfail: seed 2, 12 reads, 1.2 us, 3 of 1,928 over, worst 4.113 us |
| `test_hot_bank_keeps_steady_one_bank_rows_within_4_us_at_70_mhz_except_one_case` | passed | strict xfail: seed 15, 12 reads, 0.95 us, 16 of 1,926 over, worst 4.402 us |
| `test_change_check_catches_a_gate_on_one_epoch`, seed 7 at 1.2 us and seed 6 at 0.95 us | passed | strict xfail: the one-period gate keeps those rows within 4 us (worst 3.702 and 3.277 us) |
| `test_change_check_catches_a_gate_on_one_epoch`, seed 12 at 1.2 us and seed 20 at 0.95 us | | new, pass (34 rows over each) |

## Not done or not reproduced

- No top-level run was made. The top-level figures quoted are those already in the specification
  and in the run record "Credit window derived again".
- The pacing factor of 1.5 no longer loses the rate in the model (17.15M rows/s with the design),
  and the head-age gate no longer leaves more one-bank rows over 4 us than no gate. Both figures
  came from earlier versions of the model, and neither reproduces with `--previous`. The earlier
  model's 8.8M rows/s at 72 MHz with 3,100 ns does not reproduce either. The specification says so.
- `test_today_misses_the_rate_at_72_mhz` passes because the worst uniform row is over 4 us
  (4.468 us at 0.7 us), not because the rate is missed (17.09M rows/s). This was already so before
  this change, and the test was not changed.
- The dispatcher still chooses the lane with the most free contexts, where the RTL takes the open
  lanes in round-robin order, and the rule comparison still serves each bank in arrival order.
- The transient bound of section "XOR mapping and the open limit" for the new largest C (76 at
  90 MHz, 79 and 90 with the round robin) was worked out from the formula with its transmit share
  taken from the earlier figures, so it is given as about 12.6 us and 18.2 us.
- The design review's rows 69 and 70 still quote the model's figures and test seeds from before
  this change.
