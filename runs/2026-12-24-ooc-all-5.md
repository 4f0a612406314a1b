# Every unit alone out of context at 1e68881

`JOBS=1 make ooc-all` on a clean clone of 1e68881 with an empty build folder, seeds 1 to 4, in
19 minutes beside four whole-design routes. Against 146a988 (runs/2026-12-23-ooc-all-4.md) the only
unit whose RTL changed is the link transmitter, by its fourth and fifth passes
(runs/2026-12-23-ooc-linktx-4.md, runs/2026-12-24-ooc-linktx-5.md). Every other unit gives the
figures of 146a988 to the digit, as placement and routing are deterministic for one netlist and
seed.

| Unit | Clock | 146a988, met on | 1e68881, met on |
|---|---|---|---|
| lane, store with its EBRs bound, top table, parser, reorder buffer and packers, control | core, ctrl | 4 of 4 | 4 of 4 |
| link receiver, grades 8 and 7 | every clock | 4 of 4 | 4 of 4 |
| link transmitter, grade 8 | tx word | 4 of 4 (119.19 to 132.75) | 4 of 4 (131.06 to 136.50) |
| link transmitter, grade 7 | tx word | 1 of 4 (106.84 to 115.63) | 4 of 4 (119.88 to 132.64) |
| sdram unit | sdram | 4 of 4 | 4 of 4 |

Every unit now meets a third above its clock on seeds 1 to 4. The least to spare is on the lane
and the store (120.39 and 120.11 MHz against 120 on their worst seeds), and on the transmitter's
word clock at grade 7 (119.88 against 114.3 on seed 2). Seed 7 of the transmitter at grade 7, which the
target does not include, misses at 113.53 MHz (runs/2026-12-24-ooc-linktx-5.md). The store with its
EBRs placed freely still meets on none, because its EBR output has no output register. The table
as `flow/ooc_all.sh` wrote it:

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
| link_tx_unit | 8 | 114.3 | core_clk | 169.15, 166.72, 152.21, 176.80 | 4 of 4 | transmitter.key_fifo[0].part.free_count.Q to transmitter.key_fifo[0].part.write_pointer.CE, 1.29 ns logic, 4.62 ns routing |
| link_tx_unit | 8 | 114.3 | ctrl_clk | 196.58, 236.46, 194.33, 234.36 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.single.memory.0.10$DPRAM_COMB3.WRE, 1.20 ns logic, 3.89 ns routing |
| link_tx_unit | 8 | 114.3 | rx_clk | 168.72, 173.28, 191.24, 181.06 | 4 of 4 | transmitter.host_crossing.held.Q to transmitter.host_crossing.held.CE, 1.48 ns logic, 4.45 ns routing |
| link_tx_unit | 8 | 114.3 | tx_clk | 133.89, 131.06, 132.17, 136.50 | 4 of 4 | transmitter.start_keys.Q to transmitter.build_piece.DI, 1.29 ns logic, 6.17 ns routing |
| link_tx_unit | 7 | 114.3 | core_clk | 140.73, 132.64, 134.52, 138.93 | 4 of 4 | transmitter.key_fifo[2].part.free_count.Q to transmitter.key_fifo[2].part.banked.bank[0].cells.0.6$DPRAM_, 1.83 ns logic, 5.28 ns routing |
| link_tx_unit | 7 | 114.3 | ctrl_clk | 171.06, 198.81, 189.75, 192.09 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.single.memory.0.9$DPRAM_COMB3.WRE, 1.41 ns logic, 4.43 ns routing |
| link_tx_unit | 7 | 114.3 | rx_clk | 147.12, 163.43, 166.92, 179.40 | 4 of 4 | transmitter.host_crossing.held.Q to transmitter.host_crossing.held.CE, 1.71 ns logic, 5.09 ns routing |
| link_tx_unit | 7 | 114.3 | tx_clk | 124.12, 119.88, 122.04, 132.64 | 4 of 4 | transmitter.start_keys.Q to transmitter.responses_waiting.DI, 2.29 ns logic, 5.77 ns routing |
| ooc_sdram | 8 | 166.7 | clk | 170.65, 172.74, 176.30, 169.12 | 4 of 4 | memory.controller.page_address.Q to memory.upload.same_row.DI, 1.93 ns logic, 3.93 ns routing |
| ooc_sdram | 8 | 166.7 | core_clk | 199.92, 174.52, 175.69, 177.12 | 4 of 4 | memory.entry_fifo.holding.Q to memory.entry_fifo.read_data.DI, 0.94 ns logic, 4.07 ns routing |
| ooc_sdram | 8 | 166.7 | ctrl_clk | 292.06, 275.86, 277.16, 337.61 | 4 of 4 | memory.command_copy.request.Q to memory.command_copy.held.CE, 0.57 ns logic, 2.85 ns routing |
| skn_ctrl | 8 | 66.7 | core_clk | 121.05, 124.16, 123.32, 118.78 | 4 of 4 | counters.visit.Q to counters.fold_amount.DI, 2.06 ns logic, 6.21 ns routing |
| skn_ctrl | 8 | 66.7 | ctrl_clk | 120.16, 117.12, 102.06, 119.55 | 4 of 4 | response_data.Q to response_data.DI, 1.48 ns logic, 6.85 ns routing |
