# Link transmitter out of context at 114.3 MHz, fifth pass

The transmitter was timed alone with every clock at 114.3 MHz, at grade 7 and at grade 8 on seeds 1
to 4, before at f6988ab (the transmitter RTL of 9db85b1) and after at df46e53. Seeds 1 to 3 ran side
by side and seed 4 in an `OUT` folder of its own.

```
UNIT=link_tx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
UNIT=link_tx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
```

The grade-8 runs before, and seeds 5 to 8 at grade 7, were placed and routed with the nextpnr
command of `flow/ooc_unit.sh` on the netlist that the script had made. Placement and routing are
deterministic, and the figures before are exactly those of the fourth pass.

## Cause

Each limit before had 6.1 to 7.9 ns of routing, on nets that reached loads spread over the unit.
Seed 1 is the frame start decision. From the builder
state decode (85 loads), through the key FIFO's waiting flag and `responses_waiting`, it ended in
the clock enable of the 64 frame buffer flops and the builder's other start loads (73 in all), which
hold the buffer between frames.

```
before, grade 7 seed 1: transmitter.slot_words.0.0_DO_3_..._TRELLIS_FF_CE.Q -> transmitter.build_appended_LUT4_Z_45_D_LUT4_Z_B_TRELLIS_FF_Q.CE, 1.29 ns logic, 7.87 ns routing
before, grade 7 seed 2: transmitter.held_full_TRELLIS_FF_Q.Q -> transmitter.response_fifo.memory_data_TRELLIS_FF_Q_7.DI, 1.08 ns logic, 7.18 ns routing
before, grade 7 seed 3: transmitter.locked_differs_TRELLIS_FF_Q.Q -> transmitter.locked_differs_..._TRELLIS_FF_DI.DI, 1.50 ns logic, 7.11 ns routing
before, grade 7 seed 4: transmitter.ack_taken_TRELLIS_FF_Q.Q -> transmitter.send_ahead_TRELLIS_FF_Q_4.DI, 2.56 ns logic, 6.11 ns routing
```

Seed 3 is the status decision (`status_owed`, 3 LUT levels over 9 flags) into the words-since-status
count and its three compare flops, which the decision cleared. Seed 4 is `ack_taken` in front of the
subtractions of the window and send distances. Seed 2 has 2 LUT levels and a 4.70 ns net from the
response FIFO's read pointer to its LUT RAMs, and was left alone.

Fixing these paths alone moved the limit to the next decision of the same kind. With the buffer
change only (85ec7f0) the grade-7 tx clock fell to 107.24, 106.73 and 111.89 MHz on seeds 1 to 3,
limited by the status flags: the word header decode into the error compare in front of
`retransmit_pending`, and the key FIFO's flush or waiting flag through `credit_load` into the 16-bit
credit compares in front of `credit_differs` (8 LUT levels at 72bf1c4). Only with all four changes
up to 55c894b did seeds 1 to 4 meet. They left the sender's rewind compare (`send_ahead > window_used`, a carry chain) as the
limit on most seeds, which the fifth change takes into flops.

## Fix

| Commit | Change |
|---|---|
| 85ec7f0 | The frame header and the count taken are loaded in every idle cycle, for the frame type that a start would pick (`keys_picked`, the start condition without the slot, flush and idle terms). The frame buffer is then selected by a busy copy per shifter quarter, an eleventh bit of the select copies, and has no enable. |
| f1d8063 | The window and send distances are formed both with and without the acknowledgement step from flops, and `ack_taken` picks between them last. |
| 72bf1c4 | The words-since-status count restarts at 1 in the first word of a status frame instead of at 0 after the decision. The sender reads the count and its compare flops only at a unit's end, so the values are equal wherever they are read. |
| 55c894b | The credit, ack, error and duplicate compares of the status decision are made on the synchronized gray codes, against gray copies of the counts and reported values they are checked with (gray coding is a bijection, so the compares are equal). The choice of reported value is the last LUT. |
| df46e53 | The rewind, at-window and empty-window compares of the sender are flops (`ahead_past_window`, `ahead_at_window`, `window_empty`). The sender reads the first two only in a unit's last word, which never follows a frame start, because a frame has at least 3 words. They are therefore loaded for the distance that follows no frame start, from flops, with `build_done` and `ack_taken` picking the result last. `window_empty` is exact in every cycle. |

The start decision now reaches the builder state, `last_was_keys`, `fill_at`, `build_half` and 12
select copies. The decoded copies that only the compares read (`expected_now`, `errors_now`,
`duplicates_now` and their reported copies) are left without a load and removed by synthesis with
the error and duplicate decodes, so 55c894b has 30 flops more than 72bf1c4. The credit and ack
decodes remain for the values sent.

Every word on the link keeps its cycle. The output of every `make tb-link` run at 55c894b and at
df46e53 is identical line for line to that at f6988ab, and the top-level figures are those of the
README.

## Checks

Each new flop or piece of logic is checked by a simulation assertion in `link_tx.sv`: the frame
buffer against a copy loaded only at a start, the count taken and the busy copies against the
builder state, the count since the status frame against one cleared at the decision (in every
cycle but the first word of a status frame), `window_used` and `send_ahead` against `next - base`
and `send_after - base`, the three distance compares against the distances (the first two in a
unit's last word), and the gray copies against the gray code of the values they follow. The
existing pending and status flag assertions cover the new compares. Each was seen to fail on a
fault planted in a copy of the RTL (not kept), in `tb_link`:

| Planted fault | Run | Message |
|---|---|---|
| Header type from `key_waiting` alone | `--rows=3000 --seed=1` | `frame buffer, count or busy copy 0 differs from the start` |
| Count restarted at 2 | `--rows=3000 --seed=1` | `words since the status frame differ from the count cleared at its decision` |
| Rewind with an acknowledgement without the step | `--rows=3000 --seed=6 --tx-loss=0.05 --lose-tail` | `window 9 or send distance 1 differs from the pointers` |
| Credit report gray copy loaded with the decoded credit | `--rows=3000 --seed=1` | `gray copies differ from the counts they follow` |
| Error compare after a header against the reported copy | `--rows=3000 --seed=1` | `pending flags disagree with the counts reported` |
| Ack compare after a status header against the reported copy | `--rows=3000 --seed=1` | `precomputed status and sender flags disagree with their logic` |
| Rewind compare flop without the acknowledgement case | `--rows=3000 --seed=1` | `distance compares differ from the distances 31 and 11` |
| At-window compare after an acknowledgement against `send_ahead` | `--rows=3000 --seed=1` | `distance compares differ from the distances 8 and 8` |
| Empty-window flop without `build_done` | `--rows=3000 --seed=1` | `distance compares differ from the distances 1 and 1` |

The rewind fault of f1d8063 passed `--rows=3000 --seed=1`, which has no rewind in the cycle of an
acknowledgement, and was caught by the loss run. A first fault drawn for the rewind compare flop,
the compare for no frame built in place of the one for `build_done`, passed both that run and the
loss run. It changes the flop only when `send_ahead` is exactly `window_used + 1` in a cycle that
completes a frame, and neither run showed the difference in a unit's last word, so another fault was
drawn for the same line.

`make lint` is clean. `make tb-link` passes with its FIFO testbenches and its four planted faults
caught. At the top level, `RUNS=3 sh tb/top/run.sh smoke full_rate credits_rate link_drop
crc_errors resets` passes every scenario at 55c894b and at df46e53, with the same figures:

| Run | 55c894b and df46e53 |
|---|---|
| `full_rate` | 17.07M rows/s over 35,959 rows, worst row 2.906 us, 13,160 status and 19,675 key frames |
| `credits_rate` at 0.7 / 0.95 / 1.2 us | 17.15M / 17.20M / 17.15M rows/s, worst row 2.715 us |
| `link_drop`, lanes corrupted with the clock running | relocked 0.933 us, first resent row keyed 3.221 us after |
| `link_drop`, forwarded clock stopped | relocked 21.070 us, first resent row keyed 23.409 us after |
| `smoke` | 8.26M rows/s, worst row 2.366 us |

## Results

Fmax in MHz, seeds 1 to 4, target 114.3.

| Grade | Clock | Before (f6988ab) | After (df46e53) | Met before | Met after |
|---|---|---|---|---|---|
| 7 | tx_clk | 109.13, 120.93, 116.13, 115.45 | 124.12, 119.88, 122.04, 132.64 | 3 of 4 | 4 of 4 |
| 7 | core_clk | 138.45, 141.36, 141.88, 128.67 | 140.73, 132.64, 134.52, 138.93 | 4 of 4 | 4 of 4 |
| 7 | ctrl_clk | 163.93, 154.54, 178.60, 190.59 | 171.06, 198.81, 189.75, 192.09 | 4 of 4 | 4 of 4 |
| 7 | rx_clk | 162.95, 142.21, 134.66, 167.76 | 147.12, 163.43, 166.92, 179.40 | 4 of 4 | 4 of 4 |
| 8 | tx_clk | 132.61, 123.14, 133.80, 128.97 | 133.89, 131.06, 132.17, 136.50 | 4 of 4 | 4 of 4 |
| 8 | core_clk | 146.71, 154.85, 142.73, 144.65 | 169.15, 166.72, 152.21, 176.80 | 4 of 4 | 4 of 4 |
| 8 | ctrl_clk | 204.88, 196.85, 210.93, 209.21 | 196.58, 236.46, 194.33, 234.36 | 4 of 4 | 4 of 4 |
| 8 | rx_clk | 172.89, 147.23, 191.39, 193.91 | 168.72, 173.28, 191.24, 181.06 | 4 of 4 | 4 of 4 |

The limits after, at grade 7:

```
after, grade 7 seed 1: transmitter.start_keys_LUT4_D_Z_TRELLIS_FF_DI.Q -> transmitter.responses_waiting_TRELLIS_FF_Q.DI, 2.29 ns logic, 5.77 ns routing
after, grade 7 seed 2: transmitter.window_used_TRELLIS_FF_Q_1.Q -> transmitter.ahead_past_window_TRELLIS_FF_Q.DI, 3.20 ns logic, 5.14 ns routing
after, grade 7 seed 3: transmitter.key_fifo[3].part.read_pointer_TRELLIS_FF_Q_5.Q -> transmitter.build_appended_LUT4_Z_6_B_TRELLIS_FF_Q.DI, 1.96 ns logic, 6.23 ns routing
after, grade 7 seed 4: transmitter.window_used_TRELLIS_FF_Q.Q -> transmitter.ahead_past_window_TRELLIS_FF_Q.DI, 3.20 ns logic, 4.34 ns routing
```

Seeds 2 and 4 end in the new compare flop, after the window's adder, the acknowledgement step and the
compare, with more logic and less routing than before. Seed 1 is the builder state through the
response pop into `responses_waiting`, and seed 3 the key FIFO's read pointer through the key count
and the count taken into the header loaded in the frame buffer.

Synthesis out of context: 2,478 LUT4, 2,454 flops, 246 CCU2C, 124 LUT RAMs and 2 DP16KD (2,495,
2,418, 223, 124 and 2 before).

The steps on the way gave at grade 7 (f1d8063 was not timed alone), with seeds 5 to 8 for the last
two:

| Commit | tx_clk, seeds 1 to 8 | Limits |
|---|---|---|
| 85ec7f0 | 107.24, 106.73, 111.89 | `send_ahead` into `unit_last`, the header decode into `retransmit_pending`, the flush flop into `credit_differs` |
| 72bf1c4 | 118.54, 110.94, 109.61 | the builder state into the piece, the key FIFO's waiting flag into `credit_differs`, the header decode into `retransmit_pending` |
| 55c894b | 125.41, 120.98, 118.51, 120.26, 113.68, 112.06, 117.73, 113.99 | the builder state into the piece (seeds 1 and 4), the rewind compare into `send_ahead` or the replay RAM's read address (the others) |
| df46e53 | 124.12, 119.88, 122.04, 132.64, 122.77, 126.20, 113.53, 124.27 | as above, and seed 7 the builder state through the frame start into `send_ahead` |

At grade 8, 55c894b gave 140.08, 141.66, 135.57 and 122.56 MHz on seeds 1 to 4.

## What failed or is open

Seed 7 of df46e53, which the target does not include, misses at grade 7 (113.53 MHz), on the
builder state through `frame_ready` and the frame start into `send_ahead` (1.71 ns logic, 7.10 ns
routing). The frame start enters a carry chain in front of `send_ahead`, which suggests that
synthesis shares the subtraction of the acknowledgement step between the kept and the stepped
distance. The margin on seeds 1 to 4 is 5.6 to 18.3 MHz, and one RTL change has moved a seed by up
to 13 MHz, so it is not large.

Two other forms of the compare flops were timed on top of 55c894b and not committed:

| Variant | tx_clk at grade 7 | Limit |
|---|---|---|
| The compares for all four candidates of `send_ahead`, picked with it | 100.69, 106.76, 106.26 (seeds 1 to 3) | the status decision through `frame_start` into the candidate multiplexers of `send_ahead` |
| The compares for the distance that follows no frame start, with `build_done` added in front | 120.18, 113.10, 122.34, 119.52, 113.26, 107.94 (seeds 1 to 6) | `build_done` through the window's adder into the compare flop |

Not run: the whole design's place and route and its crossing check, the netlist smoke run, the
four-state run, the link unit's `make -C tb/link pnr` on the real pins and `make tb-units` (only
`link_tx.sv` changed). The mutant table has no row in `link_tx.sv`.
