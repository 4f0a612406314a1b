# SDRAM unit out of context, command decision a cycle ahead

Every figure below comes from

```
SEEDS="1 2 3" OUT=build/<run>-a make ooc UNIT=ooc_sdram FREQ=166.7 GRADE=8 EXTRA="flow/ooc/ooc_sdram.sv"
SEEDS="4" OUT=build/<run>-b make ooc UNIT=ooc_sdram FREQ=166.7 GRADE=8 EXTRA="flow/ooc/ooc_sdram.sv"
```

with at most three seeds side by side, and seeds 5 to 8 run the same way to tell the change from
placement noise. The target is 166.7 MHz on every clock of the unit. The base is 46c1125, whose
RTL is that of d6ee027, and its seeds 1 to 4 repeat the figures recorded for d6ee027.

## Results

| Commit | clk (sdram) by seed | core_clk by seed | ctrl_clk by seed |
|---|---|---|---|
| 46c1125, base | 178.22, 174.13, 152.28, 166.09 | 178.60, 167.25, 198.45, 215.38 | 328.41, 290.36, 244.14, 231.27 |
| 3b7df81, controller only | 172.15, 156.91, 149.48, 169.58 | 195.24, 175.72, 205.47, 165.37 | 284.66, 322.58, 318.17, 235.68 |
| 5ec58f0, controller and upload buffer | 170.65, 172.74, 176.30, 169.12 | 199.92, 174.52, 175.69, 177.12 | 292.06, 275.86, 277.16, 337.61 |
| 46c1125, seeds 5 to 8 | 172.15, 167.39, 157.26, 155.13 | 165.34, 190.22, 162.13, 188.68 | 272.85, 273.45, 306.09, 302.76 |
| 5ec58f0, seeds 5 to 8 | 177.12, 153.02, 176.71, 177.53 | 178.70, 194.02, 219.35, 174.52 | 182.95, 261.44, 284.90, 285.80 |

Figures are MHz. At 5ec58f0 every clock of the unit meets 166.7 MHz on seeds 1 to 4, the sdram
clock with 2.4 to 9.6 MHz to spare. The commit of this record changes only a comment in the
controller and gives the same figures on seeds 1 to 4. Over seeds 5 to 8 the sdram clock meets on three seeds against
two at the base, and the core clock on all four against two. In synthesis the unit went from
2,060 to 2,145 LUT4 and from 3,158 to 3,173 flip-flops.

The controller's change alone meets on seeds 1 and 4 only. Seed 2 is then limited by the upload
buffer's accept into the enable of its spare entry (0.57 ns logic, 5.80 ns routing) and seed 3 by
a controller flop through five LUTs into another (1.48 ns logic, 5.22 ns routing), and the core
clock misses on seed 4 (165.37 MHz). Both changes together are kept.

## Cause

At the base the sdram clock was limited by the upload buffer's full-row flag on seeds 1 and 3 and
by the loader's page request into the controller's page queue on seeds 2 and 4:

```
seed 1  upload received vector -> 128-bit AND (4 LUT) -> all_received        1.29 ns logic, 4.32 ns routing
seed 2  loader credit_hold -> page_valid (8 LUT) -> controller next_write     2.14 ns logic, 3.60 ns routing
seed 3  upload word (fan-out) -> start_write (3 LUT) -> all_received          1.12 ns logic, 5.45 ns routing
seed 4  loader credit_hold -> page_valid (7 LUT) -> controller next_write     2.14 ns logic, 3.88 ns routing
```

The net from `word` was 2.54 ns alone, because the word also selects the 32-bit slice of the held
entry for the buffer write. The controller's burst and activate decision limited seeds 5 to 8 of
earlier runs and would have been next in line on any placement.

## Fix

The controller decides a cycle ahead. Four flops (`take_refresh`, `take_burst`,
`take_activate_current`, `take_activate_next`) hold the decision for the cycle in which they are
set, and the command, the bank timers, the address beside the command and the page move-up are
loaded from them, so the decision's fan-out starts at a flop. The decision is taken from the flags
as they will be in that cycle. Each timer's done flag has a soon flag, set exactly when the done
flag will be set next cycle unless a command loads the timer, and the decision combines the soon
flags with the command in progress (a burst that ends the page, an activate of the current or the
next bank). The refresh owed count is kept a cycle ahead, from the timer's next tick and the next
refresh command, so its flags are flops as well. The bursts and activates are therefore issued in
exactly the cycles they were before, with tRCD, tRP, tRAS, tWR and refresh timing unchanged, with
two exceptions:

| Input | Seen by the decision | Effect |
|---|---|---|
| Page taken into the queue | A cycle after it is taken | Its early activate can come a cycle later |
| Read credit (`read_allow`) | A cycle older | A read burst waiting for credit starts a cycle later |

The credit reflects a burst three cycles after its decision, and bursts are at least eight cycles
apart, so the credit seen a cycle older still counts the burst before. The one cycle more by which
the FIFO's free count lags can hide at most one more entry of four words, which the threshold of 32
words for a burst of 8 covers.

In the upload buffer each quarter of a received vector has a flag, written together with the
vector, that is set exactly when the quarter is full, and the full-row flag is the AND of the four
flags of the filled page. It no longer waits on the hand-over, because in the cycle after a
hand-over it still describes the page handed over and the buffer is writing then, and it is read
only when the buffer is not writing. The hand-over's test that no entry is being stored reads a flop
set exactly when `word` is zero, apart from the word's own fan-out.

Simulation-only checks compare the registered decision with the decision taken from the current
flags (with the two exceptions above), every quarter flag with its vector, the word flag with the
word, and the full-row flag, where it is read, with the flag as it was computed before. They ran
through the whole SDRAM testbench at both board corners without a mismatch. Each was seen to fail
on a fault planted in a copy of the RTL:

| Plant | Seen |
|---|---|
| The soon flag of tRCD set at the activate | Decision differs at 200.948 us (first burst after the first activate) |
| Read credit always granted to the decision | Decision differs at 2,909.884 us |
| Quarter flags held at zero | Quarter 0 of page 0 differs at 740.492 us |
| Word flag set a word early | Word flag differs at 739.492 us |

A first plant that let the tRCD soon flag follow a count of 3 instead of 2 was not caught, because
the count never exceeds 2 and the plant changes nothing.

## Limiting paths after the change

```
seed 1  loader register -> CCU2C chain -> 4 LUT -> loader register      1.93 ns logic, 3.93 ns routing   5.86 ns
seed 2  loader register -> credit space (CCU2C) -> 2 LUT -> read_allow    2.14 ns logic, 3.65 ns routing   5.79 ns
seed 3  controller flop -> 4 LUT -> command register                      1.29 ns logic, 4.38 ns routing   5.67 ns
seed 4  loader too_large -> 5 LUT -> loader switch_hold                   1.29 ns logic, 4.62 ns routing   5.91 ns
seed 6  controller move-up -> decision a cycle ahead (5 LUT) -> take flop 1.29 ns logic, 5.24 ns routing   6.53 ns
```

Seed 6 misses on the decision a cycle ahead itself, whose page move-up feeds the predicted
mid-page, refresh and bank terms.

## Function and tests

`make lint` is clean and `make tb-sdram` passes (both board corners, the model checks and every
one of the twelve planted faults, `trcd_short` caught as before at 200.98 us).

| Figure (SDRAM testbench) | 46c1125 | 5ec58f0 |
|---|---|---|
| LOAD_CYCLES of a load | 67,162 | 67,162 |
| Command to load done | 538.5 us | 538.5 us |
| Slow core LOAD_CYCLES | 120,879 | 120,882 |
| Upload of 256 KB, source ready 4 in 5 | 540.0 us, 485 MB/s | 540.0 us, 485 MB/s |
| Switch wait for the upload row in progress | 1.08 us | 1.08 us |

The three cycles more of the slow core's load are the read credit seen a cycle older, while the
FIFO is full and every burst waits for credit. `RUNS=3 sh tb/top/run.sh smoke switch
switch_during_upload load_resets full_rate` passes every scenario. `smoke`, `switch` and
`full_rate` were also run at the base, and their logs are the same but for the wall time. In
`switch` the switch to the uploaded image takes 539.8 us from the write to not busy, `full_rate`
gives 17.07M rows/s with a worst row of 2.906 us, and `smoke` 8.26M rows/s with 2.366 us.

## Open

Seed 6 misses at 153.02 MHz on the decision a cycle ahead, and the margin on seeds 1 to 4 is 1.5%
to 6%. The crossing check of the unit, the hold check and the whole design were not run on
these commits.
