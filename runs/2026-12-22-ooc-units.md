# Core, receiver and transmitter units out of context

The whole design at 471799b routes its core clock at 58.84 to 59.15 MHz against 90 (grade 8,
`make pnr`, seeds 1 to 3). Every unit of the core, receive and transmit domains was timed alone
with `flow/ooc_unit.sh` at grade 8, and the two link units at grade 7 as well, against a third
above its clock: 120 MHz for core units and 114.3 MHz for the receiver and transmitter. In a
unit that has more than one clock, every clock takes the unit's target.

```
make ooc UNIT=row_parser_unit FREQ=120 GRADE=8 EXTRA="flow/ooc/row_parser_unit.sv"
make ooc UNIT=reorder_packer_unit FREQ=120 GRADE=8 EXTRA="flow/ooc/reorder_packer_unit.sv"
make ooc UNIT=search_table FREQ=120 GRADE=8
UNIT=link_rx_unit GRADE=8 FREQ=114.3 EXTRA="flow/ooc/link_rx_unit.sv" sh flow/ooc/link_unit.sh
UNIT=link_tx_unit GRADE=7 FREQ=114.3 EXTRA="flow/ooc/link_tx_unit.sv" sh flow/ooc/link_unit.sh
```

Every wrapper in `flow/ooc/` takes its inputs and gives its outputs through flops in the clock of
their side, so every path of the unit is timed from flop to flop. The row parser unit contains the
whole row FIFO, the key layout and the parser; the reorder unit contains the reorder buffer, the
key layout and the key packer. Out of context nextpnr rejects the link's input delays and 7:1
serializers, which must sit on pads ("DELAYF 'lane[9].phy.delay' must be connected directly to top
level input or output"), so `flow/ooc/link_unit.sh` synthesizes the link units with flops on the
word clock in their place (`flow/ooc/link_pins.sv`) and then runs the placement and routing of
`flow/ooc_unit.sh` on that netlist.

## Causes in the routed design

| Clock | Seeds | Worst path | Cause |
|---|---|---|---|
| core | 1 | row FIFO EBR `DOB13` (4.26 ns clock to output, no output register), 2.72 ns across to the epoch check, 2.97 ns on to the credit hold's adder, 16.91 ns with 10.34 ns routing | block RAM read used in the cycle it leaves the RAM, across the die |
| core | 2, 3 | search lanes' request valid through the store's port stage and bank arbiters back into a lane, 17.0 ns with 14.1 ns routing | search loop, not part of this work |
| core | r6-r1 (8a9221f) | the parser's start into the event counters, 5.14 ns on `event_row` alone | event strobe from a decision, across the die to the counters |
| rx | 1, 2, 3 | CRC residue compare, frame decision and FIFO commit into the FIFO write pointers' enables (10.61, 11.15 ns); on seed 3 into the protocol error counter 3.43 ns away (10.68 ns) | decision fanned out to counters placed beside their crossings |
| tx | 1, 2, 3 | `send` through the next-frame decision (three carry chains), the read of `slot_words` at the chosen slot and into `unit_words`, 9.81 ns | LUT RAM read after the decision |
| tx | r8-nw-1-r1, grade 7 | lock synchronizer placed beside the receiver, 4.83 and 5.51 ns to the frame formation | synchronizer output used across the die |

No core, rx or tx reset net appears in the worst paths of these logs. The reset copies below are
made because every core unit shares one reset net.

## Fixes

| Change | Files | Cycles added to a row |
|---|---|---|
| Row FIFO read through two register stages, each an output and a spare (`READ_STAGES`) | `skn_async_fifo.sv`, `link_rx.sv` | 2 |
| Reorder release through a register stage with a spare | `reorder_buffer.sv` | 1 |
| Reorder head state compared a cycle ahead and registered | `reorder_buffer.sv` | 1 |
| Parser collection and parse registers loaded from every offered word | `row_parser.sv` | 0 |
| Counter events from flops in the core and again beside the counters | `skn_core.sv`, `skn_top.sv` | 0, counts lag two cycles |
| One reset copy per core unit, kept apart in synthesis, and four for the core's other users | `skn_core.sv`, `skn_top.sv` | 0, every core unit leaves reset a cycle later |
| Key layout fetch in two steps | `key_layout.sv` | 0, layout ready a cycle later after a copy |
| rx frame outcomes registered before their counters, CRC residue compared as the register loads | `link_rx.sv` | 0 |
| tx slot words read at both candidate slots, lock status registered, replay counted a cycle later | `link_tx.sv` | 0 |

Four cycles are added to every row, 44 ns at 90 MHz. Yosys 0.69 maps the FIFO memory with
`REGMODE_B = "NOREG"` even when a second register follows the read, so the first stage is a
fabric register beside the EBR and not the DP16KD output register.

The first attempt put the second register stage in the core, ahead of the epoch check. Seven of
30 `tb/core` cases failed ("stale row word was not dropped", "row 520 word 0 taken outside its
epoch", "max latency 425, testbench measured 426"), because the core's port defines when a word
is taken, checked against its epoch and counted as dropped. Both stages went into the FIFO, which
leaves the core's port unchanged. Taking the parser's value masks from the next group, like its
lane picks, moved the limit to the next-group select and took seed 1 of the parser unit from
105.89 to 96.93 MHz, so it was reverted (2ce755f, 449bd5a).

## Results

First runs at 106aaed (FIFO stages, counter events, resets, rx counters, tx slot words), then
a08d15b for the two core units (reorder release stage, parser enables), then be41ca0 for all
(CRC residue, replay count, reorder head, key layout). Figures in MHz, seeds 1 and 2, then 3 and
4 where run.

| Unit | Clock | Grade | Target | 106aaed | a08d15b | be41ca0 |
|---|---|---|---|---|---|---|
| Row parser, FIFO read side | core | 8 | 120 | 116.20, 121.27 | 117.84, 126.21 | 105.89, 121.64, 121.94, 116.82 |
| Reorder buffer, key packer | core | 8 | 120 | 82.55, 84.45 | 105.57, 101.70 | 114.36, 125.14, 127.89, 113.91 |
| Top table `search_table` | core | 8 | 120 | 97.29, 89.82 | | 97.29, 89.82 |
| Link receiver | rx | 8 | 114.3 | 99.69, 105.08 | | 115.55, 101.13 |
| Link receiver | rx | 7 | 114.3 | 77.59, 88.90 | | 91.26, 98.57 |
| Link transmitter | tx | 8 | 114.3 | 101.70, 94.61 | | 97.70, 98.41 |
| Link transmitter | tx | 7 | 114.3 | 89.81, 77.69 | | 84.78, 85.94 |

The other clocks of the link units at be41ca0, against the same 114.3 MHz:

| Unit | Grade | core | ctrl | sdram | tx or rx |
|---|---|---|---|---|---|
| Link receiver | 8 | 119.77, 138.95 | 127.28, 137.27 | 120.71, 116.05 | tx 205.51, 190.48 |
| Link receiver | 7 | 108.72, 107.05 | 103.34, 106.87 | 91.95, 100.28 | tx 174.83, 164.61 |
| Link transmitter | 8 | 96.81, 133.80 | 183.76, 191.09 | | rx 188.50, 226.96 |
| Link transmitter | 7 | 94.17, 112.99 | 165.15, 143.78 | | rx 158.88, 174.61 |

Cells at be41ca0 (synthesis with `-nowidelut`):

| Unit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| Row parser, FIFO read side | 5,263 | 87 | 4,764 | 35 | 4 |
| Reorder buffer, key packer | 1,818 | 37 | 2,373 | 64 | 7 |
| Top table | 3,660 | 431 | 5,718 | 105 | 8 |
| Link receiver | 3,593 | 193 | 3,624 | 33 | 8 |
| Link transmitter | 1,941 | 150 | 2,040 | 122 | 2 |

The reorder unit's release stage costs 250 LUT4 and 521 flops (1,568 and 1,852 at 106aaed).

## Limiting paths at be41ca0

| Unit | Seed | Path | Logic, routing |
|---|---|---|---|
| Row parser | 1 | `group` through the column select into the value mask `s1_mask_a` | 1.65, 7.79 ns |
| Row parser | 2 | `group` through the string column select into `pick_s` | 1.84, 6.39 ns |
| Row parser | 4 | `group` into the enable of `parse_row` (some 700 flops) | 0.94, 7.62 ns |
| Reorder, packer | 1 | `head` through the free-slot count into `allocate_ready` and the write address of `expected` | 1.85, 6.89 ns |
| Reorder, packer | 2, 4 | packer `step` through the string layout flags into `bits_field` | 1.65, 6.34 ns |
| Top table | 1 | `levels[1].out_stage` into `levels[2].check` | 2.02, 8.26 ns |
| Top table | 2 | `levels[4].fix_stage` into `levels[4].out_stage` | 2.02, 9.12 ns |
| Receiver, grade 8 | 1 | `word` through the CRC into `crc_residue_ok` | 1.65, 7.00 ns |
| Receiver, grade 8 | 2 | `crc_residue_ok` through the frame decision into the request FIFO's write pointer enable | 1.65, 8.23 ns |
| Receiver, grade 7 | 1, 2 | the frame end through the gearbox into `start_next`, and into `crc_residue_ok` | 2.12 to 2.54, 7.61 to 8.83 ns |
| Transmitter | 8 and 7 | `send` through the next-frame decision into a register of the word sender | 3.22 to 4.24, 6.49 to 7.40 ns |
| Transmitter | 7, seed 1 | key FIFO read pointer into the read data register | 1.92, 9.88 ns |
| Transmitter, core side | 8 and 7 | key FIFO write pointer through the exact free count into the LUT RAM write enables | 1.74 to 2.04, 5.73 to 8.59 ns |

```
Info: Max frequency for clock 'clk': 114.36 MHz (FAIL at 120.00 MHz)        reorder_packer_unit seed 1
Info: Max frequency for clock 'rx_clk': 115.55 MHz (PASS at 114.30 MHz)     link_rx_unit grade 8 seed 1
Info: Max frequency for clock 'tx_clk': 84.78 MHz (FAIL at 114.30 MHz)      link_tx_unit grade 7 seed 1
```

Every limiting path is mostly routing, between 0.9 and 4.2 ns of logic in 8.2 to 11.8 ns. The
static placer spreads these units, and the spread between seeds of one netlist is up to 16 MHz
(parser 105.89 to 121.94).

## Whole design

`sh flow/synth.sh` on the tree of be41ca0, then `GRADE=8 SEED=1 sh flow/pnr.sh` and the same with
`SEED=2`, side by side, with the committed defaults (layout "sides", router1). Seed 1 routed in
2,015 s. Seed 2 still had 172,678 arcs open after 2,572 s of routing and was stopped.

| Clock | Target MHz | 471799b, seed 1 | be41ca0, seed 1 |
|---|---|---|---|
| core | 90.00 | 59.15 | 63.74 |
| rx word | 85.73 | 94.26 | 103.11 |
| tx word | 85.73 | 101.94 | 104.06 |
| ctrl | 50.00 | 68.26 | 58.61 |
| sdram | 125.00 | 60.36 | 54.87 |

```
ERROR: Max frequency for clock    '$glbnet$core_clk': 63.74 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock      '$glbnet$rx_clk': 103.11 MHz (PASS at 85.73 MHz)
Info: Max frequency for clock      '$glbnet$tx_clk': 104.06 MHz (PASS at 85.73 MHz)
nextpnr routing: router1, 2015 s, exit 1
```

The worst core path is now the search loop, from a lane's request valid through the store's port
stage and the arbiters of banks 12 and 13 (15.69 ns, 2.91 ns of logic), and no longer the row
FIFO's read into the credit hold. The rx word clock is limited by the
epoch handshake's update through the frame decision into the row FIFO's write pointer enable
(9.69 ns, 8.40 ns routing), the tx word clock by the word sender (9.61 ns). Packing gave 68,041
logic cells and 37,220 flops (67,417 and 36,002 at 471799b). The ctrl clock, still above its 50
MHz, is limited by the schema check (17.06 ns), and the sdram clock misses as before. Both are
outside this work.

The crossing check reported 789 problems, 72 more than at 471799b. The extra ones were the inputs
of the FIFO's first read stage, which it took for the first flop of a synchronizer because the
stage was named `stage[0]`. The stages are now named `level` (d81fd1f). With the names of the
routed design changed in the same way, the check gives the 717 problems of 471799b (the
hand-built crossings and bound M of the two FIFOs whose write clocks miss) and accepts the 144
row FIFO inputs as FIFO data. The design was not routed again after the rename.

## Tests

`make lint`, `make tb-link`, `sh tb/core/run_tests.sh` (30 of 30) and `sh tb/top/run.sh smoke
full_rate credits_rate switch link_drop resets` pass at every commit above. `full_rate` before
and after:

| Tree | Rate | Worst row | Core's worst latency |
|---|---|---|---|
| 12faa77 | 17.12M rows/s | 3.759 us | 144 cycles |
| 106aaed | 17.11M rows/s | 3.710 us | 153 cycles |
| a08d15b | 17.11M rows/s | 3.809 us | 145 cycles |
| be41ca0 | 17.11M rows/s | 3.777 us | 159 cycles |

One run of the top-level set at a08d15b ended with exit status 2 after the build and printed no
scenario result. The same set on the same binary passed when run again.

## Open

* Every unit misses its target on at least one seed. It is met by the parser on seeds 2 and 3, the
  reorder unit on seeds 2 and 3 and the receiver at grade 8 on seed 1. The top table belongs to the
  search loop and was only timed.
* Transmitter: the next-frame decision still runs from `send` through three carry chains into the
  word sender's registers, and the key FIFO's exact free count drives the LUT RAM write enables on
  the core side. An early ready on the key FIFO would take the count off the enables at the cost of
  one of its 32 entries, which was not tried.
* Receiver at grade 7: 91.26 and 98.57 MHz, with the CRC and the frame decision still on the path.
* Parser: the parse copy's enable drives some 700 flops, and the column selects from `group` reach
  across the unit.
* Reorder: `allocate_ready` is a count compare that the parser's start waits on. In the whole design
  that path continues through the parser into the reorder tables.
* Only seed 1 of the whole design was routed with these changes.
* No OOC run was made at 12faa77, so the first column already includes the first fixes.
