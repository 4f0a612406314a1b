# Link transmitter out of context at 114.3 MHz, fourth pass

The transmitter was timed alone on seeds 1 to 4 with every clock at 114.3 MHz, at grade 7 and at
grade 8, before at 146a988 and after at 9db85b1. Seeds 1 to 3 ran side by side, and seed 4 in an
`OUT` folder of its own.

```
UNIT=link_tx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
UNIT=link_tx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
```

Seeds 2 to 4 of the grade-7 run at 9db85b1 and seed 4 at grade 8 were placed and routed with the
nextpnr command of `flow/ooc_unit.sh` on the netlist that the script had made for seed 1.

## Cause

On three of the four grade-7 seeds the limit was the frame builder's shifter. The key fifo's bank
select flop drove the bank multiplexer of the fifo's read data, then the piece multiplexer (key
half or response), then the and-or of seven byte offsets and the OR with `build_buffer`, into the
replay RAM's write data.

```
before, grade 7 seed 1: transmitter.key_fifo[0].part.banked.read_bank_TRELLIS_FF_Q.Q -> transmitter.replay_ram.0.0.DIA0, 1.70 ns logic, 6.95 ns routing
before, grade 7 seed 2: transmitter.key_fifo[2].part.banked.read_bank_TRELLIS_FF_Q.Q -> transmitter.replay_ram.0.0.DIA15, 1.70 ns logic, 7.66 ns routing
before, grade 7 seed 3: transmitter.key_fifo[3].part.banked.read_bank_TRELLIS_FF_Q.Q -> transmitter.replay_ram.0.0.DIA9, 1.70 ns logic, 7.16 ns routing
before, grade 7 seed 4: transmitter.epoch_differs_LUT4_D_C_TRELLIS_FF_Q.Q -> transmitter.oldest_age_TRELLIS_FF_Q_6.LSR, 2.06 ns logic, 6.82 ns routing
```

## Fix

The piece is now a flop (`build_piece`), loaded a cycle ahead of its append. The shifter starts
from that flop and the byte offset flops, and the bank and piece multiplexers lie in front of the
piece flop instead.

For a key the piece is loaded from the head with the half that the next append takes. To have the
next key at the head when its first half is loaded, a key is popped when its first half is
appended rather than its second. The piece holds while a second half waits, because the head then
already shows the next key. For a response the piece is loaded from the read of the response store
at the next read position, which is the input of `response_head`. The append gets a copy per
quarter of the shifter beside the existing select copies.

The frame words, the replay RAM's write and every word timing of the link are unchanged. Each key
leaves the key fifo one append earlier within its frame, and every key of a frame has left before
the frame ends, as before. This differs from the write of the replay RAM a cycle later that the
third pass tried, which kept the shifter in front of `build_buffer`.

The key pop flops now have the tx reset as an asynchronous clear (3834dc2). Without it the
top-level `resets` scenario at 07e891d failed with `transfers at the tx key and response read while its
domain was in reset`, because a pop decided in the cycle before the reset was still shown during
it. The fifo itself ignores a pop in reset, so no key was lost.

A flop for the response pop (07e891d), decided a cycle ahead to take one LUT level off the read
address of the response store, was reverted in 9db85b1. With it the grade-7 tx clock met on 1 of 4
seeds, without it on 3 of 4, and none of its limits were on the path it shortened.

## Checks

Each new flop is checked by a simulation assertion in `link_tx.sv`. The piece is compared at every
append with the head, or for a second half with the head as it was at the first half, or with
`response_head`. The pop flop is compared with the append of a first half from the binary fill
model, and the append copy with `build_append`. Each was seen to fail on a fault planted in a copy
of the RTL (not kept), in `tb_link`:

| Planted fault | Run | Message |
|---|---|---|
| Piece loaded in every cycle, without the hold | `--rows=3000 --seed=1` | `piece differs from the key at word 5` |
| Key popped on its second half | `--rows=3000 --seed=1` | `builder flags disagree with a fill of 1` |
| Response piece from `response_head` | `--rows=3000 --seed=1` | `piece differs from the response at word 2` |
| Key pop flops without the reset clear | top level `resets` | `transfers at the tx key and response read while its domain was in reset` |

The run `--rows=2000 --seed=8 --upload-gap=2 --upload-stall=40 --core-stall=3` did not catch the
first fault, and caught the other two of `tb_link`.

`make lint` is clean. `make tb-link` passes, with its FIFO testbenches and its four planted faults
caught, and the rates of its runs are those of 9deb5fa and 07e891d. Top level, `RUNS=3 sh
tb/top/run.sh smoke full_rate credits_rate link_drop crc_errors resets` passes every scenario at
9db85b1 with the figures of the README and of the third pass:

| Run | 9db85b1 |
|---|---|
| `full_rate` | 17.07M rows/s over 35,959 rows, worst row 2.906 us, 13,160 status and 19,675 key frames |
| `credits_rate` at 0.7 / 0.95 / 1.2 us | 17.15M / 17.20M / 17.15M rows/s, worst row 2.715 us |
| `link_drop`, lanes corrupted with the clock running | relocked 0.933 us, first resent row keyed 3.221 us after |
| `link_drop`, forwarded clock stopped | relocked 21.070 us, first resent row keyed 23.409 us after |
| `smoke` | 8.26M rows/s, worst row 2.366 us |

## Results

Fmax in MHz, seeds 1 to 4, target 114.3.

| Grade | Clock | Before (146a988) | After (9db85b1) | Met before | Met after |
|---|---|---|---|---|---|
| 7 | tx_clk | 115.63, 106.84, 112.84, 112.50 | 109.13, 120.93, 116.13, 115.45 | 1 of 4 | 3 of 4 |
| 7 | core_clk | 127.47, 126.95, 136.43, 141.38 | 138.45, 141.36, 141.88, 128.67 | 4 of 4 | 4 of 4 |
| 7 | ctrl_clk | 169.64, 157.41, 213.13, 164.34 | 163.93, 154.54, 178.60, 190.59 | 4 of 4 | 4 of 4 |
| 7 | rx_clk | 180.93, 202.92, 166.00, 205.68 | 162.95, 142.21, 134.66, 167.76 | 4 of 4 | 4 of 4 |
| 8 | tx_clk | 119.19, 132.75, 123.62, 127.18 | 132.61, 123.14, 133.80, 128.97 | 4 of 4 | 4 of 4 |
| 8 | core_clk | 168.63, 146.69, 150.33, 140.94 | 146.71, 154.85, 142.73, 144.65 | 4 of 4 | 4 of 4 |
| 8 | ctrl_clk | 197.71, 206.91, 243.66, 186.85 | 204.88, 196.85, 210.93, 209.21 | 4 of 4 | 4 of 4 |
| 8 | rx_clk | 246.31, 205.42, 212.95, 205.47 | 172.89, 147.23, 191.39, 193.91 | 4 of 4 | 4 of 4 |

The shifter no longer limits any seed. The grade-7 limits after the change:

```
after, grade 7 seed 1: transmitter.slot_words.0.0_DO_3_..._TRELLIS_FF_CE.Q -> transmitter.build_appended_LUT4_Z_45_D_LUT4_Z_B_TRELLIS_FF_Q.CE, 1.29 ns logic, 7.87 ns routing
after, grade 7 seed 2: transmitter.held_full_TRELLIS_FF_Q.Q -> transmitter.response_fifo.memory_data_TRELLIS_FF_Q_7.DI, 1.08 ns logic, 7.18 ns routing
after, grade 7 seed 3: transmitter.locked_differs_TRELLIS_FF_Q.Q -> transmitter.locked_differs_..._TRELLIS_FF_DI.DI, 1.50 ns logic, 7.11 ns routing
after, grade 7 seed 4: transmitter.ack_taken_TRELLIS_FF_Q.Q -> transmitter.send_ahead_TRELLIS_FF_Q_4.DI, 2.56 ns logic, 6.11 ns routing
```

The path of seed 1 is the frame start decision, from the builder state through the key fifo's
waiting flag and `responses_waiting` into the enable of the loads at a frame's start. Seed 2 is the
response store's full flag into the response fifo's read, seed 3 the status decision's lock compare,
and seed 4 the acknowledgement into `send_ahead`.

Synthesis out of context: 2,495 LUT4, 2,418 flops, 223 CCU2C, 124 LUT RAMs and 2 DP16KD (2,523,
2,406, 223, 124 and 2 before). The 72 piece flops and 4 append copies are added, and the 64 flops
of `response_head` go, since only the assertions read it now.

The steps on the way gave at grade 7:

| Commit | tx_clk, seeds 1 to 4 | Limits |
|---|---|---|
| 9deb5fa, piece flop and key pop on the first half | 121.79, 124.70, 113.62, 118.08 | response store read into the piece (seed 3) |
| 07e891d, also the response pop flop | 108.39, 114.47, 109.08, not run | `window_used` into the replay RAM's read address, the credit compare |
| 3834dc2, also the key pop reset clear | 108.27, 109.95, 118.04, 111.68 | key pop flop into the key fifo's read pointer, `send_ahead` into the replay RAM's read address |

At grade 8, 9deb5fa gave 137.87 and 122.90 MHz (seeds 1 and 2), and 3834dc2 gave 125.02, 139.18,
130.41 and 129.50 MHz.

## What failed or is open

The transmit word clock at grade 7 still misses 114.3 MHz on seed 1 (109.13 MHz), on the frame
start decision with 7.87 ns of routing. The same RTL change moved one seed by up to 13 MHz, so four
seeds do not separate steps of a few MHz, and the choice between 3834dc2 and 9db85b1 rests on that
spread.

Not run: the whole design's place and route and its crossing check, the netlist smoke run, the
four-state run, the link unit's `make -C tb/link pnr` on the real pins, `make tb-units` (only
`link_tx.sv` changed) and `scripts/mutants.py`.
