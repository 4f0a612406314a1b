# Parser, sdram unit and store out of context at grade 8

Every figure comes from

```
SEEDS="1 2 3 4" OUT=build/<run> make ooc UNIT=<unit> FREQ=<MHz> GRADE=8 EXTRA="flow/ooc/<unit>.sv"
```

with the four seeds side by side, at 120 MHz for `row_parser_unit` and `reorder_packer_unit` and
166.7 MHz for `ooc_sdram` (the flow times every clock of a unit at that figure). Before is 4f17687
(runs/2026-12-23-ooc-all-2.md). Seeds 1 and 3 of the sdram unit were run again on the base and gave
the same figures (167.03 and 155.47 MHz), so a run is repeatable and a difference between two
netlists is the change or its placement.

## Parser and reorder buffer

| Unit, clock | 4f17687 by seed | 4a56923 by seed |
|---|---|---|
| row_parser_unit, core_clk | 114.98, 128.65, 131.11, 130.96 | 159.26, 152.70, 168.78, 161.03 |
| row_parser_unit, rx_clk | 140.23, 140.83, 143.70, 137.82 | 144.91, 136.46, 155.06, 159.77 |
| reorder_packer_unit, clk | 126.63, 130.14, 139.18, 131.51 | 140.19, 135.26, 143.55, 141.54 |

Figures are MHz, and every clock now meets 120 MHz on all four seeds. Seed 1 of the parser was
limited by the key layout's walk, where the field end (position plus width plus null bit) drove
the decoded writes of the column and string fit flags in the same cycle:

```
layout.width -> field_end (CCU2C) -> column_fits decode (3 LUT) -> column_fits    1.94 ns logic, 6.75 ns routing
```

The walk now has a place stage. The field size (width plus null bit) is registered with the width,
the field end, column and attributes are registered in the place stage, and the next stage writes
every column and string field from those flops. The rebuild after a schema copy takes one cycle
more, which the parser's wait on the layout's ready covers. The limit moved to the parser's own
mask stage (`parser.group` to `parser.s1_mask_a`, 1.48 ns logic, 4.80 ns routing on seed 1) and, for
the packer unit, to `packer.step` into `packer.bits_field` (5.66 ns routing). `make lint` is clean
and `make tb-core` passed 35 of 35 cases. At the top level,
`RUNS=3 sh tb/top/run.sh smoke full_rate switch switch_during_upload load_resets schema_commit
schema_switch` passed every scenario, with `full_rate` at 17.07M rows/s (worst latency 2.849 us)
and the switch to the uploaded image in 539.8 us, as at 4f17687.

## SDRAM unit, not changed

The sdram clock is limited by three families of paths on seeds 1 to 4 at 4f17687, each five or six
LUT levels with about 0.8 ns of routing a level:

```
seed 1  loader state -> wait timer reload (core_empty) -> wait_count          1.48 ns logic, 4.51 ns routing
seed 2  controller burst decision -> command_address                          1.48 ns logic, 4.51 ns routing
seed 3  upload word -> start_write -> hand-over flags                         1.12 ns logic, 5.32 ns routing
```

These changes were tried in turn, each on seeds 1 to 4, and none is committed:

| Run | Change | clk by seed | core_clk by seed |
|---|---|---|---|
| base | 4f17687 | 167.03, 166.94, 155.47, 171.88 | 206.70, 194.44, 198.06, 195.73 |
| b | loader epoch and empty timers apart, the upload's own word-is-zero flop, burst and row address registered apart with the burst decision | 149.39, 154.66, 149.34, 171.35 | 191.06, 193.46, 192.31, 179.92 |
| c | b, with the descriptor refusal as one flop and the next page moving up a cycle after the last burst | 146.74, 161.19, 167.00, 159.16 | 208.46, 182.55, 195.47, 149.72 |
| d | c without the address split | 158.48, 171.50, 163.61, 171.14 | 192.79, 188.11, 167.36, 182.05 |
| e | d, with a copy of the loader's core reset flag for the FIFO valid | 151.26, 177.37, 173.43, 164.85 | 196.77, 194.14, 151.54, 190.99 |
| f | e, with the current bank's ready flag registered | 170.59, 169.75, 175.72, 172.92 | 183.69, 150.40, 176.43, 176.03 |
| g | f, with the bank's tRCD timer a cycle shorter | 137.23, 169.26, 166.06, 166.69 | 152.44, 199.52, 208.16, 164.64 |
| g, seeds 5 to 8 | | 171.50, 169.18, 154.49, 169.15 | 213.17, 204.16, 191.46, 211.37 |
| h | g, with both pages' banks also one-hot, so that the bank flags are written without a decoder | 164.91, 150.38, 141.50, 166.22 | 142.37, 185.74, 198.73, 188.50 |

Every run passed `make lint` and the SDRAM testbench (`tb_sdram`, the fast board and the model
checks). Run f met 166.7 MHz on all four seeds, but its registered ready flag gave every activate a
cycle more than tRCD, so the planted fault `trcd_short` (tRCD of 2 cycles) was no longer caught.
Run g took that cycle back from the bank timer, which made the bursts cycle-exact again
(`LOAD_CYCLES` 67,162 as at the base, against 67,233 in f) and the fault caught again, and then
seed 1 fell to 137.23 MHz on a six-level path from `current_write` through the burst and activate
priority into the bank flags. Run h removed the bank decoders from those writes, and its seed 3
fell to 141.50 MHz on the same decision (six levels, 5.59 ns of routing). Runs g and h passed every
planted fault of the SDRAM testbench with `LOAD_CYCLES` unchanged. Between runs that differ only in constants the sdram clock moved by
more than 30 MHz on one seed, and the paths that limited it were always the controller's burst and activate
decision, the loader's FIFO valid into the entry FIFO's write side, or the upload hand-over. The
core clock of this unit also fell below 166.7 MHz on one seed in runs c, e, f and g, on the entry
FIFO's read address (`spare_full` to the LUT RAM, up to 5.7 ns of routing), which none of these
changes touches. No change gave margin on all four seeds, so the unit stays as at 4f17687. A
margin of 5% needs the burst decision itself pipelined, so that the bank timers, the command and
the page move-up are loaded from a decision registered the cycle before.

## Store, analysis only

The store misses on seed 2 with its EBRs bound (117.80 MHz). At 120 MHz the period is 8.33 ns, and
the EBR read without an output register takes 4.26 ns from the clock to `DOB`. The group's bus
multiplexer is one LUT4, one PFUMX and one L6MUX21 (0.49 ns), so 3.58 ns is left for the route from
the EBR to the multiplexer and from there to the bus register. An output register on the EBR, or
a register between the 2:1 and the 4:1 levels of the multiplexer, would add a cycle to every probe.
Splitting the multiplexer or using the EBR's output reset to turn it into an OR does not shorten
the route from the farthest of a group's eight EBRs to the bus register, which is what sets the
path. The fix lies in the EBR positions that the floorplan binds, which must keep each group's
eight banks within that route of one register site. It is not changed here.
