# Link receiver out of context at 114.3 MHz, grades 7 and 8, third pass

The receiver was timed alone on seeds 1 to 4 with every clock at 114.3 MHz, before at 46c1125
(link RTL as at 90b00cb, the figures of `runs/2026-12-23-ooc-linkg7.md` reproduced exactly) and
after at ec101b2.

```
UNIT=link_rx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
UNIT=link_rx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="4" sh flow/ooc/link_unit.sh
UNIT=link_rx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="1 2" sh flow/ooc/link_unit.sh
UNIT=link_rx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="3 4" sh flow/ooc/link_unit.sh
```

## Causes

The word's CRC share was one XOR tree of 45 to 59 taps a bit over all 112 bits of `aligned_word`,
three LUT levels whose inputs also feed the word register and the header decode. The placer spread
it, and seed 1 at grade 7 spent 7.09 ns of 9.01 ns in routing.

The frame decision was formed in the deciding cycle. The write refusals (`row_write` against
`two_free` and the read-side reset of each fifo) took two LUT levels, `accept_seq` and `fifo_commit`
one each, and the commit and rewind then fanned out to the pointers and free counts of three fifos
placed far apart and to the enable of `expected_row`.

```
before, rx grade 7 seed 1: receiver.aligned_word.Q -> receiver.word_crc.DI, 1.92 ns logic, 7.09 ns routing
before, rx grade 7 seed 2: receiver.duplicate flags -> accept_seq -> receiver.upload_fifo.free_count, 1.92 ns logic, 7.97 ns routing
before, rx grade 7 seed 4: receiver.row_fifo.early.two_free -> accept_seq -> receiver.row_fifo.write_pointer (CE), 1.71 ns logic, 7.71 ns routing
before, rx grade 8 seed 3: receiver.row_fifo.early.two_free -> accept_seq -> receiver.expected_row (CE), 1.48 ns logic, 7.53 ns routing
```

## Fixes

| Change | File | Timing change |
|---|---|---|
| Word CRC share in two registered halves of 56 bits, XORed with the register in the LUT that `crc_word` already uses | `link_rx.sv` | none |
| `write_stopped` output, the reset terms of `write_ready` | `skn_async_fifo.sv` | none |
| Room refusal of the last write predicted from the free count behind `two_free`, one flop | `link_rx.sv` | none |
| Acceptance and one commit flag per fifo kind registered at the last word, with the sequence and room checks and the rows' epoch | `link_rx.sv` | none |
| Each fifo committed by frames of its own kind, against its own refusal, and rewound at every other frame end | `link_rx.sv` | none |
| Request pair ready as a LUT4 of its own (synthesis only) | `link_rx.sv` | none |

The residue, a fifo reset and an epoch update in the deciding cycle are still taken as they happen.
A reset of either side of a fifo can start between two edges, so it cannot be predicted, and folding
the residue into the flops put the residue compare and the decision in one cycle (seed 1 at grade
7 fell to 102.45 MHz).

A frame writes only the fifo of its kind, and every frame ends in a commit or a rewind, so the other
fifos hold nothing uncommitted when it is decided. For them a commit and a rewind leave the same
pointers and free count. With that, the decision is the same as before in every cycle. A simulation
assertion (`frame decision flops disagree with the end-of-frame state`) compares the refusal,
`accept_seq` and the rows' commit with the old expressions, and each fifo's commit with the old
commit wherever that fifo holds uncommitted words or is written.

The assertion was seen to fail on planted faults in a copy of the RTL (not kept): the sequence
compare left out of `frame_acceptable` (`tb_link --rows=3000 --seed=1`), and the upload room check
planted as `upload_free < 64` (`tb_link --rows=2000 --seed=8 --upload-gap=2 --upload-stall=40
--core-stall=3`).

With the decision in flops (55b1da7) the ctrl clock at grade 7 missed on seed 4 (105.47 MHz), and
on seed 1 in an earlier version of the decision (112.04 MHz), though nothing in its domain had
changed. The request fifo's read address came from `request_pair_ready`, which the mapper took from
the select of the 64 request data multiplexers, a net of high fan-out (2.66 ns on seed 4). The
ready is now a LUT4 of its own (ec101b2).

## Results

Fmax in MHz, seeds 1 to 4, target 114.3.

| Grade | Clock | Before (46c1125) | After (ec101b2) | Met before | Met after |
|---|---|---|---|---|---|
| 7 | rx_clk | 111.02, 101.16, 112.31, 106.22 | 123.23, 123.18, 117.08, 117.72 | 0 of 4 | 4 of 4 |
| 7 | core_clk | 131.37, 128.60, 133.76, 127.05 | 132.94, 121.01, 132.21, 126.33 | 4 of 4 | 4 of 4 |
| 7 | ctrl_clk | 134.46, 123.70, 136.05, 120.34 | 123.96, 140.73, 130.80, 138.58 | 4 of 4 | 4 of 4 |
| 7 | sdram_clk | 135.21, 143.12, 137.59, 138.45 | 146.56, 126.23, 143.68, 139.45 | 4 of 4 | 4 of 4 |
| 7 | tx_clk | 175.75, 155.16, 175.81, 143.58 | 188.15, 200.00, 189.83, 190.62 | 4 of 4 | 4 of 4 |
| 8 | rx_clk | 122.87, 124.21, 111.07, 131.04 | 140.85, 133.17, 135.54, 145.86 | 3 of 4 | 4 of 4 |
| 8 | core_clk | 146.26, 148.32, 154.37, 165.43 | 158.88, 157.33, 139.61, 160.08 | 4 of 4 | 4 of 4 |
| 8 | ctrl_clk | 167.76, 142.17, 155.67, 157.01 | 179.66, 160.51, 156.57, 157.38 | 4 of 4 | 4 of 4 |
| 8 | sdram_clk | 156.13, 147.17, 158.00, 156.67 | 158.88, 163.83, 149.14, 163.35 | 4 of 4 | 4 of 4 |
| 8 | tx_clk | 194.48, 208.51, 227.58, 180.90 | 212.49, 193.12, 204.46, 221.19 | 4 of 4 | 4 of 4 |

At 55b1da7, before the request ready change, the rx word clock reached 125.13, 122.74, 125.71 and
119.77 MHz at grade 7 and 139.68, 146.93, 145.99 and 115.98 MHz at grade 8, and the ctrl clock at
grade 7 130.86, 124.46, 157.46 and 105.47 MHz.

The rx word clock is now limited by paths that were behind the decision, each with 6 to 7 ns of
routing: the lane marker flags into the lock state machine, the gearbox's unit end into the unit
data register, and the epoch update or residue into the row fifo's free count.

```
after, rx grade 7 seed 3: receiver.epoch_crossing.destination_update -> receiver.row_fifo.free_count, 1.71 ns logic, 6.83 ns routing
after, rx grade 7 seed 4: receiver.raw_marker -> lock state machine flop (CE), 1.71 ns logic, 6.79 ns routing
after, rx grade 7 seed 1: receiver.unit_end_next flop -> receiver.unit_data.DI, 1.29 ns logic, 6.82 ns routing
after, ctrl grade 7 seed 1: receiver.request_fifo.memory_data -> receiver.request_fifo.memory_data, 1.50 ns logic, 6.57 ns routing
```

Synthesis out of context: 3,914 LUT4, 4,316 flops, 229 CCU2C (3,933, 4,283 and 229 before).

`make lint` is clean. `make tb-link` passes, with its fifo testbenches and every planted fault still
caught. The fifo change touches shared code, so `tb-ctrl`, `tb-sdram`, `tb-core`, `tb-search` and
`tb-search-cells` were run as well. Top level, `RUNS=3 sh tb/top/run.sh smoke full_rate
credits_rate link_drop crc_errors resets switch_during_upload`: every scenario passes before and
after, with the figures below.

| Run | Before (46c1125) | After (ec101b2) |
|---|---|---|
| `full_rate` | 17.07M rows/s over 35,959 rows, worst 2.906 us, 177 cycles | 17.07M rows/s over 35,959 rows, worst 2.906 us, 177 cycles |
| `credits_rate` at 0.7 / 0.95 / 1.2 us | 17.15M / 17.20M / 17.15M rows/s | 17.15M / 17.20M / 17.15M rows/s |
| `link_drop`, lanes corrupted with the clock running | relocked 0.933 us, first resent row keyed 3.221 us after | relocked 0.933 us, first resent row keyed 3.221 us after |
| `switch_during_upload` | switch 545.3 us with 473 of 512 upload frames to send | switch 545.3 us with 473 of 512 upload frames to send |

The logs of all seven scenarios are the same before and after apart from the wall time, and the
figures are those in the README.

## What failed or is open

Delaying the epoch update by a cycle, so that its commit term could be registered too, failed
`tb_link --rows=4000 --seed=10 --switch-us=150 --core-stall=2` (a key differed from its row after
the switch). It was taken out, and the update is still used in the deciding cycle.

No run of `tb_link` or the top level refuses a write, either for room or for a fifo reset, so
those terms of the decision are covered by the argument above and not by simulation. A planted
fault that dropped the reset refusal from the row fifo's commit, and one that relaxed the row room
check to `row_free < 1`, were not caught.

The margin on the rx word clock is small on some seeds (117.08 MHz on seed 3 at grade 7 at ec101b2,
115.98 MHz on seed 4 at grade 8 at 55b1da7), and the ctrl clock moved by up to 20% between versions
that did not touch its logic, so the seed-to-seed spread is still large on this unit.

The request ready's LUT4 needs the primitive's blackbox from the search cells, so the link
Makefile's `synth` target, which synthesizes each link module without it, now stops at `link_rx`
as it already did at `link_tx` (`unknown module 'TRELLIS_FF'`). The unit and whole-design flows read
every source and are not affected.

Not run: the whole design's place and route and its crossing check, the netlist smoke run, the
four-state run and line coverage.
