# SDRAM unit and control out of context

The SDRAM unit is `skn_sdram` (controller, loader, upload buffer, the write side of the loader FIFO
and the three handshakes), placed and routed alone through `flow/ooc/ooc_sdram.sv`, which sets
`PADS` to 0 because an out-of-context build has no pads for the pin flops and the output DDR cells
of the forwarded clocks. Every row below comes from

```
make ooc UNIT=ooc_sdram FREQ=166.7 GRADE=8 EXTRA="flow/ooc/ooc_sdram.sv"
```

on seeds 1 and 2 (nextpnr-ecp5 `--out-of-context --placer static --router router2`). The target is
125 MHz plus a third. `--freq` holds all three clocks of the unit to 166.7 MHz, so the core and ctrl
figures below are far above what those domains need (90 and 50 MHz). Control was timed with
`make ooc UNIT=skn_ctrl FREQ=66.7 GRADE=8`.

## Cause in the whole design

The three grade-8 seeds of the whole design reach 60.36, 54.69 and 53.85 MHz on the sdram clock.
Their critical paths are the same path, 15.5 to 17.5 ns of routing in 16.6 to 18.6 ns. It starts
at a flop of the upload buffer's input process (`held_valid` and `word`, named by synthesis after
the core-empty synchronizer), which was placed at X33/Y78 beside the receiver's upload FIFO in the
opposite corner (X2 to 31, Y65 to 93). The upload row logic sat at X99 to 106, Y13 to 30, and the controller beside its pins
(median X91/Y5). `upload_ready` was a function of the buffer's accept, and the 150-bit entry
register was enabled by `upload_valid && upload_ready`, so one cycle crossed the die three times:

```
seed 1  input flop (33,78) -> accept (99,29) 4.99 ns -> ready (33,78) 4.99 ns -> held CE (96,33) 4.81 ns   16.57 ns
seed 3  input flop (32,79) -> accept (96,21) 5.67 ns -> ready (32,79) 5.54 ns -> held CE (93,14) 5.59 ns   18.57 ns
```

Earlier full runs (Whole design, sixth place and route) showed the other causes on this domain:
the loader's switch hold into the same enable (17.57 ns on r8-nw-1-r1, 18.94 ns at grade 7) and the
sdram reset from `clocks.sdram_reset` into the loader FIFO's free count (15.30 ns on r6-r1). The
ctrl clock passes 50 MHz at 66.64 to 68.26 MHz, and its worst path on every seed is in the
schema check, from `check.index` through the two carry chains of lines 83 and 87 of
`ctrl_schema_check.sv` into `check.done` (14.65 to 15.01 ns, two thirds of it routing).

## Fixes

The upload port is registered on both sides of the die. `upload_ready` is a flop that counts the
entry that may still be in flight, the entry is caught without an enable, and two slots behind it
hold the next entry while one is stored. An entry is stored whole once its first word is, so the
accept is the last word of the counter, and the row match is registered from the entry that is held
next. Each page has its own received vector, which is cleared when its write ends, so the hand-over
of a page moves a pointer instead of 256 flops. The buffer counts the fetched column itself, because
the controller fetches a page whole and in order. The switch hold, the core-empty and core-reset
flags and the loader's refusal are registered at their loads. Each unit takes its own copy of the
sdram reset, asserted with it and released a cycle later.

In the controller every timer has a done flag that equals the timer at zero, and per-bank ready
(open and past tRCD) and closed (closed and past its wait) flags stand beside the open flags. The
last-burst, mid-page and refresh flags are registered. The open flag alone decides the current row,
because a bank is only ever open on the row of the current or the next page. Bank and address are
chosen beside the command without the full decision, since the pins ignore them under a NOP. The
loader FIFO computes its pointer and free count for both outcomes of a write, keeps a registered
room flag and writes its memory a cycle after the take, from flops, publishing the pointer with it.
The status and command handshakes copy on every round trip instead of comparing 110 and 66 bits.

In the whole-design netlist (`sh flow/synth.sh` on ce48b63) the unit takes 1,987 LUT4 and 2,535
flip-flops against 1,469 and 1,960 before, inside its 2,200-LUT row of the budget. Most of the
growth is the upload port's input register and two slots (450 flip-flops) and the second received
vector with its copy.

The SDRAM testbench gives the same figures before and after (LOAD_CYCLES 67,162, upload of 256 KB
at 486 MB/s, the same switch waits) at both board corners, and its model reports no timing error.

## Results

| Commit | sdram seed 1 | sdram seed 2 | core, ctrl (seed 1) | Worst sdram path |
|---|---|---|---|---|
| 12faa77 with `PADS` (not committed) | 113.92 | 105.22 | 119.69, 162.58 | upload row match into `received` (seed 1), controller decision into `command_address` (seed 2) |
| 9b5b1f7 port registered, flags and reset copies | 97.19 | 114.40 | 106.94, 177.02 | slot read (LUT RAM) through row match and `start_write` into the enable of `received` |
| 73f4aa4 accept from the word counter, vector per page | 110.45 | 110.67 | 124.70, 163.48 | 110-bit compare of the status handshake into its enable |
| 50245b9 timer flags, handshakes every round trip | 106.93 | 125.85 | 129.57, 257.67 | loader's FIFO valid through the pointer adder into the free count |
| c3b02f9 both FIFO outcomes, refusal registered | 114.22 | 138.05 | 122.52, 263.23 | `write_page` through the 256-to-1 mask multiplexer |
| 18006dc room flag, vector copy | 131.25 | 133.14 | 136.56, 308.64 | reset copy (merged) through the room flag into the LUT RAM write enable |
| a65a543 delayed FIFO write, bank and address apart | 155.21 | 141.02 | 131.22, 302.94 | controller decision into `current_burst` (seed 1), controller column into the mask multiplexer (seed 2) |
| ca71c5b column counted in the buffer | 138.08 | 139.10 | 129.20, 307.98 | controller decision, six levels, 5.8 ns routing |
| ce48b63 bank ready and closed flags | 125.77 | 146.52 | 127.83, 293.17 | mask multiplexer, 4.91 ns on one column net (seed 1) |

Figures are MHz. The worst paths of the last row:

```
ce48b63 seed 1: 1.29 ns logic, 6.66 ns routing   write_column -> 128-to-1 mask mux -> read_missing
ce48b63 seed 2: 1.48 ns logic, 5.35 ns routing   write_column -> 128-to-1 mask mux -> read_missing
```

Control at 66.7 MHz, `make ooc UNIT=skn_ctrl FREQ=66.7 GRADE=8` on ce48b63 (the control RTL is
that of 12faa77): ctrl 62.64 and 67.49 MHz, core side 115.22 and 118.57 MHz. The worst path is the
one of the whole design, `check.index` to `check.status` and `check.done` (3.96 ns logic and
12.00 ns routing on seed 1).

## Crossing check of the credit hold

On the routed seed 1 of the whole design the check rejects one crossing of this unit:

```
unsynchronized crossing: memory.loader.credit_hold_TRELLIS_FF_Q ($glbnet$sdram_clock) to core.hold_meta_TRELLIS_FF_Q.M ($glbnet$core_clk)
```

`hold_meta` was a plain flop of the core, which the check does not know as a synchronizer. The
core now takes the hold through `skn_sync` (`credit_hold_sync`), straight from the loader's
register, so its first flop is `stage[0]` and the check bounds it by rule D. The same two-flop
latency is kept, and credits are still withheld from the command to the end of the load.
`flow/ooc/ooc_sdram_credit.sv` adds that synchronizer to the unit. Routed out of context with
`tb/pins/dump_crossings.py` (seed 1, ca71c5b) the check gives

```
sync      credit_hold_sync                             clk -> core_clk: 1 bits, worst 0.61 ns, skew 0.00 ns, bound 6.00 ns ok
```

and all thirteen synchronized crossings of the unit within their bounds. Its one remaining problem
is bound M of the loader FIFO, which is shown only once the write clock meets its target.

## Open

The unit misses 166.7 MHz on both seeds of every commit. The last reaches 125.77 and 146.52 MHz,
which is above 125 MHz alone. The mask multiplexer and the controller's decision are five to six
levels with 0.7 to 1 ns per net, and on seed 1 one net of the column took 4.91 ns, so what is left
depends mostly on placement. Control misses 66.7 MHz on seed 1 in the schema check, which this work does not
change. The whole design was not placed and routed with these changes in this record.
