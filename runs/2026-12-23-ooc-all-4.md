# Every unit alone out of context at 146a988

`JOBS=1 make ooc-all` on a clean clone of 146a988, seeds 1 to 4, beside the whole design's four
placements of the same commit and one route of d6ee027. The commit adds to f66b5c9
(runs/2026-12-23-ooc-all-3.md) the sdram controller's decision a cycle ahead and the upload
buffer's quarter flags (runs/2026-12-23-ooc-sdram-pipeline.md), the receiver's frame decision at
the last word and its split word CRC (runs/2026-12-23-ooc-linkrx-3.md), the transmitter's replay
RAM read a cycle ahead and its status compares in flops (runs/2026-12-23-ooc-linktx-3.md), the
lane's decision applied last to the context flags and the credit window length as a flop
(runs/2026-12-23-ooc-lane-4.md).

| Unit | Clock | f66b5c9, met on | 146a988, met on |
|---|---|---|---|
| lane | core | 4 of 4 (3 of 4 at d6ee027) | 4 of 4 |
| store, EBRs bound as in the whole design | core | 4 of 4 | 4 of 4 |
| top table, parser, reorder buffer and packers, control | core, ctrl | 4 of 4 | 4 of 4 |
| link receiver, grade 8 | rx word | 3 of 4 | 4 of 4 (133.17 to 145.86) |
| link receiver, grade 7 | rx word | 0 of 4 | 4 of 4 (117.08 to 123.23) |
| link transmitter, grade 8 | tx word | 4 of 4 | 4 of 4 |
| link transmitter, grade 7 | tx word | 0 of 4 | 1 of 4 (106.84 to 115.63) |
| sdram unit | sdram | 2 of 4 | 4 of 4 (169.12 to 176.30) |

Every other clock of every unit meets on all four seeds. The store with its EBRs placed freely
still meets on none, as before, because its EBR output has no output register. The table as
`flow/ooc_all.sh` wrote it:

| Unit | Grade | Target MHz | Clock | Fmax MHz by seed | Met on | Limiting path, first seed |
|---|---|---|---|---|---|---|
| search_lane | 8 | 120.0 | clk | 120.39, 125.87, 127.98, 124.08 | 4 of 4 | choice_number.Q to request_member.M, 1.65 ns logic, 6.65 ns routing |
| search_store | 8 | 120.0 | clk | 120.92, 125.13, 120.11, 124.32 | 4 of 4 | banks[15].port.bank.memory.0.1.DOB10 to groups[1].group.bus_word.M, 4.75 ns logic, 3.52 ns routing |
| search_store (EBRs placed freely) | 8 | 120.0 | clk | 89.02, 102.07, 107.99, 96.01 | 0 of 4 | banks[5].port.bank.memory.0.2.DOA10 to groups[0].group.bus_word.M, 4.59 ns logic, 6.65 ns routing |
| search_table | 8 | 120.0 | clk | 133.44, 140.59, 127.67, 132.40 | 4 of 4 | levels[4].level.check_stage.Q to levels[4].level.compare_stage.DI, 0.57 ns logic, 6.92 ns routing |
| row_parser_unit | 8 | 120.0 | core_clk | 155.74, 162.47, 151.68, 152.53 | 4 of 4 | parser.group.Q to parser.s1_mask_a.DI, 1.48 ns logic, 4.95 ns routing |
| row_parser_unit | 8 | 120.0 | rx_clk | 208.86, 186.95, 213.27, 182.85 | 4 of 4 | row_fifo.read_pointer_sync.stage[0].Q to row_fifo.read_pointer_synced.DI, 1.48 ns logic, 3.31 ns routing |
| reorder_packer_unit | 8 | 120.0 | clk | 140.19, 135.26, 143.55, 141.54 | 4 of 4 | packer.step.Q to packer.bits_field.DI, 1.48 ns logic, 5.66 ns routing |
| link_rx_unit | 8 | 114.3 | core_clk | 158.88, 157.33, 139.61, 160.08 | 4 of 4 | receiver.row_fifo.single.memory.0.3.DOB11 to receiver.row_fifo.staged.level[0].output_data.DI, 4.44 ns logic, 1.85 ns routing |
| link_rx_unit | 8 | 114.3 | ctrl_clk | 179.66, 160.51, 156.57, 157.38 | 4 of 4 | receiver.request_second.Q to receiver.request_fifo.memory_data.DI, 1.29 ns logic, 4.27 ns routing |
| link_rx_unit | 8 | 114.3 | rx_clk | 140.85, 133.17, 135.54, 145.86 | 4 of 4 | receiver.header_bad.Q to receiver.header_row0.DI, 2.28 ns logic, 4.82 ns routing |
| link_rx_unit | 8 | 114.3 | sdram_clk | 158.88, 163.83, 149.14, 163.35 | 4 of 4 | receiver.upload_fifo.single.memory.0.1.DOB8 to receiver.upload_fifo.staged.level[0].spare_data.M, 4.26 ns logic, 2.03 ns routing |
| link_rx_unit | 8 | 114.3 | tx_clk | 212.49, 193.12, 204.46, 221.19 | 4 of 4 | receiver.epoch_crossing.held.Q to receiver.epoch_crossing.held.CE, 1.12 ns logic, 3.59 ns routing |
| link_rx_unit | 7 | 114.3 | core_clk | 132.94, 121.01, 132.21, 126.33 | 4 of 4 | receiver.row_fifo.single.memory.0.0.DOB14 to receiver.row_fifo.staged.level[0].output_data.DI, 5.25 ns logic, 2.27 ns routing |
| link_rx_unit | 7 | 114.3 | ctrl_clk | 123.96, 140.73, 130.80, 138.58 | 4 of 4 | receiver.request_fifo.memory_data.Q to receiver.request_fifo.memory_data.DI, 1.50 ns logic, 6.57 ns routing |
| link_rx_unit | 7 | 114.3 | rx_clk | 123.23, 123.18, 117.08, 117.72 | 4 of 4 | receiver.unit_end_next.Q to receiver.unit_data.DI, 1.29 ns logic, 6.82 ns routing |
| link_rx_unit | 7 | 114.3 | sdram_clk | 146.56, 126.23, 143.68, 139.45 | 4 of 4 | receiver.upload_fifo.single.memory.0.3.DOA16 to receiver.upload_fifo.staged.level[0].output_data.DI, 5.06 ns logic, 1.76 ns routing |
| link_rx_unit | 7 | 114.3 | tx_clk | 188.15, 200.00, 189.83, 190.62 | 4 of 4 | tx_state.Q to receiver.epoch_crossing.request.CE, 1.29 ns logic, 4.02 ns routing |
| link_tx_unit | 8 | 114.3 | core_clk | 168.63, 146.69, 150.33, 140.94 | 4 of 4 | transmitter.key_fifo[3].part.free_count.Q to transmitter.key_fifo[3].part.banked.bank[1].cells.0.4$DPRAM_, 1.56 ns logic, 4.37 ns routing |
| link_tx_unit | 8 | 114.3 | ctrl_clk | 197.71, 206.91, 243.66, 186.85 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.single.memory.0.9$DPRAM_COMB3.WRE, 1.20 ns logic, 3.86 ns routing |
| link_tx_unit | 8 | 114.3 | rx_clk | 246.31, 205.42, 212.95, 205.47 | 4 of 4 | rx_in.Q to transmitter.host_crossing.held.CE, 1.12 ns logic, 2.94 ns routing |
| link_tx_unit | 8 | 114.3 | tx_clk | 119.19, 132.75, 123.62, 127.18 | 4 of 4 | transmitter.send_ahead.Q to transmitter.send_ahead.DI, 1.65 ns logic, 6.74 ns routing |
| link_tx_unit | 7 | 114.3 | core_clk | 127.47, 126.95, 136.43, 141.38 | 4 of 4 | transmitter.key_fifo[3].part.free_count.Q to transmitter.key_fifo[3].part.banked.bank[1].cells.0.7$DPRAM_, 1.83 ns logic, 6.02 ns routing |
| link_tx_unit | 7 | 114.3 | ctrl_clk | 169.64, 157.41, 213.13, 164.34 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.single.memory.0.14$DPRAM_COMB3.WRE, 1.41 ns logic, 4.48 ns routing |
| link_tx_unit | 7 | 114.3 | rx_clk | 180.93, 202.92, 166.00, 205.68 | 4 of 4 | transmitter.host_crossing.held.Q to transmitter.host_crossing.held.CE, 1.29 ns logic, 4.24 ns routing |
| link_tx_unit | 7 | 114.3 | tx_clk | 115.63, 106.84, 112.84, 112.50 | 1 of 4 | transmitter.key_fifo[0].part.banked.read_bank.Q to transmitter.replay_ram.0.0.DIA0, 1.70 ns logic, 6.95 ns routing |
| ooc_sdram | 8 | 166.7 | clk | 170.65, 172.74, 176.30, 169.12 | 4 of 4 | memory.controller.page_address.Q to memory.upload.same_row.DI, 1.93 ns logic, 3.93 ns routing |
| ooc_sdram | 8 | 166.7 | core_clk | 199.92, 174.52, 175.69, 177.12 | 4 of 4 | memory.entry_fifo.holding.Q to memory.entry_fifo.read_data.DI, 0.94 ns logic, 4.07 ns routing |
| ooc_sdram | 8 | 166.7 | ctrl_clk | 292.06, 275.86, 277.16, 337.61 | 4 of 4 | memory.command_copy.request.Q to memory.command_copy.held.CE, 0.57 ns logic, 2.85 ns routing |
| skn_ctrl | 8 | 66.7 | core_clk | 121.05, 124.16, 123.32, 118.78 | 4 of 4 | counters.visit.Q to counters.fold_amount.DI, 2.06 ns logic, 6.21 ns routing |
| skn_ctrl | 8 | 66.7 | ctrl_clk | 120.16, 117.12, 102.06, 119.55 | 4 of 4 | response_data.Q to response_data.DI, 1.48 ns logic, 6.85 ns routing |

## What is open

The transmitter's word clock at grade 7 is the one target missed. Its figures at 146a988 differ
from those of d8ee996 (114.94, 111.63, 113.91 and 111.96 MHz) only by the receiver's change to the
shared FIFO, whose new port changes the netlist, so the same limit shows: the key FIFO's bank
select through the frame builder's byte shifter into the replay RAM's write data, 1.70 ns of logic
and 6.95 ns of routing on seed 1. The sdram unit's margin is 1.5% to 5.8%.

## The transmitter at e868d8b

e868d8b adds to 146a988 the transmitter's piece flop (runs/2026-12-23-ooc-linktx-4.md) and changes
no other unit's RTL, so every other row above holds for it. Both grades were timed again on a clean
clone of e868d8b with `flow/ooc/link_unit.sh`, seeds 1 to 4 side by side:

| Grade | Clock | 146a988 | e868d8b | Met on |
|---|---|---|---|---|
| 7 | tx word | 115.63, 106.84, 112.84, 112.50 | 109.13, 120.93, 116.13, 115.45 | 1 of 4, then 3 of 4 |
| 8 | tx word | 119.19, 132.75, 123.62, 127.18 | 132.61, 123.14, 133.80, 128.97 | 4 of 4 |

The core, ctrl and rx clocks of the unit meet on every seed at both grades. Seed 1 at grade 7 is
limited by the frame start decision into the enable of the frame start loads
(`transmitter.slot_words.0.0_DO_3` to `transmitter.build_appended` CE, 1.29 ns of logic and 7.87 ns
of routing). This is the fourth change to the frame builder for this clock, and the target stays
missed on one seed.
