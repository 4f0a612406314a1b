# Link transmitter out of context at 114.3 MHz, third pass

The transmitter was timed alone on seeds 1 to 4 with every clock at 114.3 MHz, at grade 7 and at
grade 8, before at 46c1125 (link RTL as at 90b00cb, runs/2026-12-23-ooc-linkg7.md) and after at
d8ee996. Seeds 1 to 3 ran side by side, and seed 4 on its own with `SEEDS="4"` and an `OUT`
folder of its own.

```
UNIT=link_tx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
UNIT=link_tx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3" sh flow/ooc/link_unit.sh
```

The figures before are identical to those of the second pass.

## Causes

At grade 7 the transmit word clock had three limits. The replay RAM was read without an output
register into the word formation, so its 5.05 ns clock to output was followed by two LUT levels
before `framed` (seed 1). The key FIFO's count, a subtraction of the read pointer from the commit
point, went through `keys_left` into the enable of `credit_report` (seed 3). The status decision
compared `credit_report` and `card_ack` with their reported copies on 16 bits in the same cycle as
the sender's choice of unit (seeds 2 and 4).

```
before, grade 7 seed 1: transmitter.replay_ram.0.0.DOB7 -> transmitter.framed_TRELLIS_FF_Q_3.DI, 5.46 ns logic, 3.29 ns routing
before, grade 7 seed 2: transmitter.credit_report_TRELLIS_FF_Q_4.Q -> transmitter.send_ahead_TRELLIS_FF_Q_2.DI, 1.71 ns logic, 7.06 ns routing
before, grade 7 seed 3: transmitter.key_fifo[3].part.read_pointer_TRELLIS_FF_Q_1.Q -> transmitter.credit_report_TRELLIS_FF_Q_15.CE, 2.08 ns logic, 7.03 ns routing
```

## Fixes

| Change | Timing change |
|---|---|
| Replay RAM read a cycle ahead into a flop. At the end of a unit the address is the header of the frame that `send_effective` would start, otherwise the next word of the unit. | none |
| Replay RAM marked `no_rw_check`, because the soft collision logic that yosys built put the early read address in front of a compare and a flop | none |
| `keys_left` from the key FIFO's waiting flag instead of a nonzero count | none |
| Epoch start without the two frame starts, which a pending flush already excludes | none |
| Credit, zero-total, ack, epoch and lock compares of the status decision in flops, each formed for both choices of the reported value and picked by a status header flag a cycle ahead | none |
| Go-back start (`replay_start`) without the distance compare, since a go-back always rewinds | none |
| Responses waiting in a flop beside `held_count` | none |
| Frame word count and row after the frame worked out in the first build cycle from `build_left`, so that the key count reaches only `build_left` and the header | none |

The ack is compared one higher, on the decoded sequence (`expected_now` is `card_ack + 1`, and
`reported_ack_plus` follows `reported_ack`), which keeps the subtraction out of the compare. The
frame's word count is not needed before the second build cycle, because a frame has at least 3
words and a frame sent right behind its build starts only once a word is built. The key head does
not move before that cycle.

Each replaced piece of logic is checked against the new flops by a simulation assertion in
`link_tx.sv`. Each assertion was seen to fail on a fault planted in a copy of the RTL (not kept),
in `tb_link` with the run of `make tb-link` named:

| Planted fault | Run | Message |
|---|---|---|
| Early read address at `index + 2` | `--rows=300 --seed=1` | `early replay read differs at word 1` |
| Epoch start without its idle check | `--rows=4000 --seed=9 --switch-us=150:330` | `epoch start or keys left disagree with the key count` |
| Credit compare after a status header against the old total | `--rows=3000 --seed=1` | `precomputed status and sender flags disagree with their logic` |
| Go-back start with `window_used > 1` | `--rows=3000 --seed=6 --tx-loss=0.05 --lose-tail` | the same |
| Responses waiting from `held_count_next > 1` | `--rows=2000 --seed=8 --upload-gap=2 --upload-stall=40 --core-stall=3` | the same |
| Word count from `build_left + 1` | `--rows=300 --seed=1` | `frame words or row differ from the count taken at the start` |

The early read check compares each frame word with a read of the old address a cycle later, after
every write that can reach it, so it also fails if a used read ever meets a write of its own
address. No run of `make tb-link` reported it.

## Results

Fmax in MHz, seeds 1 to 4, target 114.3.

| Grade | Clock | Before (46c1125) | After (d8ee996) | Met before | Met after |
|---|---|---|---|---|---|
| 7 | tx_clk | 114.29, 114.05, 109.77, 109.51 | 114.94, 111.63, 113.91, 111.96 | 0 of 4 | 1 of 4 |
| 7 | core_clk | 137.85, 133.69, 130.33, 146.86 | 129.30, 143.62, 122.37, 126.52 | 4 of 4 | 4 of 4 |
| 7 | ctrl_clk | 163.32, 186.50, 185.29, 176.52 | 185.63, 175.32, 199.44, 167.20 | 4 of 4 | 4 of 4 |
| 7 | rx_clk | 154.04, 196.50, 178.76, 173.31 | 180.51, 167.67, 167.84, 168.92 | 4 of 4 | 4 of 4 |
| 8 | tx_clk | 132.45, 125.77, 129.99, 137.55 | 131.35, 137.01, 120.60, 129.94 | 4 of 4 | 4 of 4 |
| 8 | core_clk | 162.26, 166.56, 153.14, 169.29 | 156.69, 158.73, 138.27, 163.75 | 4 of 4 | 4 of 4 |
| 8 | ctrl_clk | 211.69, 180.77, 227.01, 188.22 | 193.24, 230.15, 190.48, 200.88 | 4 of 4 | 4 of 4 |
| 8 | rx_clk | 217.06, 183.86, 181.52, 160.44 | 186.88, 167.87, 191.86, 189.86 | 4 of 4 | 4 of 4 |

After the change every grade-7 limit is the builder's shifter, from the hand-placed select flops
through the piece multiplexer and the and-or of seven offsets into the replay RAM's write data or
`build_buffer`:

```
after, grade 7 seed 1: transmitter.select_quarter[1].bit_copy[1].flop.Q -> transmitter.replay_ram.0.0.DIA6, 1.70 ns logic, 7.00 ns routing
after, grade 7 seed 2: transmitter.select_quarter[3].bit_copy[1].flop.Q -> transmitter.replay_ram.0.0.DIB12, 1.63 ns logic, 7.33 ns routing
after, grade 7 seed 3: transmitter.select_quarter[2].bit_copy[1].flop.Q -> transmitter.replay_ram.0.0.DIB7, 1.42 ns logic, 7.36 ns routing
after, grade 7 seed 4: transmitter.select_quarter[2].bit_copy[1].flop.Q -> transmitter.build_appended_LUT4_Z_50_D_LUT4_Z_B_TRELLIS_FF_Q.DI, 1.71 ns logic, 7.22 ns routing
```

Synthesis out of context: 2,489 LUT4, 2,406 flops, 223 CCU2C, 124 LUT RAMs and 2 DP16KD (2,455,
2,466, 223, 124 and 2 before). The flops fall because the 123 flops of the replay RAM's collision
logic are gone.

The steps on the way gave at grade 7, seeds 1 to 4: the early read, the status compares on the
reported values' next state and `keys_left` 113.87, 106.95, 120.47, 98.82 (limited by the status
header into the credit compare, and by `send_ahead` into `oldest_age`); with the header flag and the
go-back start 107.71, 110.75, 113.57, 98.66 (limited by the soft collision logic of the RAM); with
`no_rw_check` and the epoch, lock and response flags 110.44, 113.06, 102.04, 108.73 (limited on
every seed by the key count into `build_words` and `build_row`).

`make lint` is clean. `make tb-link` passes, with its FIFO testbenches and its four planted faults
still caught. Top level, `RUNS=3 sh tb/top/run.sh smoke full_rate credits_rate link_drop crc_errors
resets`: every scenario passes, and each scenario's rates, latencies, counters and frame counts are
the same as at 46c1125 (`RTL_FROM=46c1125`) and as in the README:

| Run | Before (46c1125) and after (d8ee996) |
|---|---|
| `full_rate` | 17.07M rows/s over 35,959 rows, worst row 2.906 us, 13,160 status and 19,675 key frames |
| `credits_rate` at 0.7 / 0.95 / 1.2 us | 17.15M / 17.20M / 17.15M rows/s, worst row 2.715 us |
| `link_drop`, lanes corrupted with the clock running | relocked 0.933 us, first resent row keyed 3.221 us after |
| `link_drop`, forwarded clock stopped | relocked 21.070 us, first resent row keyed 23.409 us after |
| `smoke` | 8.26M rows/s, worst row 2.366 us |

## What failed or is open

The transmit word clock at grade 7 still misses 114.3 MHz on seeds 2, 3 and 4 (111.63, 113.91 and
111.96), though the lowest seed rose from 109.51 to 111.63 MHz. What limits it now is the shifter,
mostly its routing (7.0 to 7.4 ns on 5 to 6 LUT levels).

Three further changes on top of d8ee996 passed `make tb-link` but were not kept, because the spread
between seeds outweighed them:

| Change | tx_clk at grade 7, seeds 1 to 4 | Limits |
|---|---|---|
| Replay RAM written a cycle later from flops, and a frame sent one word behind its build taken from those flops | 122.19, 114.98, 107.02, 105.36 | credit load into the credit compare (synthesis merged the two compares behind a multiplexer), key count into the header |
| Also the compares kept apart (`keep`) and the header's record count put in on the write from `build_left` | 116.55, 99.68, 115.57, 105.13 | the CRC tree (seed 2, RTL unchanged), the response count's adder into `responses_waiting` |
| Also `responses_waiting` from compares of `held_count` | 117.77, 102.43, 112.25, 101.54 | the status flags into `frame_start`, `send` and `send_ahead` |

Each met on one or two seeds, but the lowest seed fell to 99.68 to 105.36 MHz, and grade 8 fell
to a lowest seed of 118.02 MHz. Seed-to-seed spread on this unit is now up to 20%, so four seeds
separate only large steps.

Not run: the whole design's place and route and its crossing check, the netlist smoke run, the
four-state run, the link unit's `make -C tb/link pnr` on the real pins, and `make tb-units` (only
`link_tx.sv` changed).
