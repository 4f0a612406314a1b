# Every unit alone out of context at grade 8, and the link units at grade 7

`make ooc-all` (`flow/ooc_all.sh`) on the RTL of ba6e06b: each unit synthesized alone with
`-nowidelut` and placed and routed out of context by nextpnr-ecp5 0.11.1 (`--placer static
--router router2`) on seeds 1 to 4, every clock of a unit at the unit's target, a third above its
clock in the whole design: 120 MHz for core units, 114.3 MHz for the link units (at grade 7 too,
since their clocks cannot drop there), 166.7 MHz for the sdram unit and 66.7 MHz for control. The
wrappers in `flow/ooc/` give every input and output a flop in its clock, so every path is timed
from flop to flop; the link units take flops in place of their pin primitives, which nextpnr will
not place out of context. The store's EBRs are placed freely here; with them bound as in the whole
design (`PREPLACE=flow/ooc/store_floorplan.py`) the store routed at 91.68 and 91.15 MHz on seeds 1
and 2 (runs/2026-12-22-ooc-store.md).

| Unit | Grade | Target MHz | Clock | Fmax MHz by seed | Met on | Limiting path, first seed |
|---|---|---|---|---|---|---|
| search_lane | 8 | 120.0 | clk | 124.86, 127.02, 123.59, 120.80 | 4 of 4 | candidates.Q to choice_number.LSR, 1.94 ns logic, 6.07 ns routing |
| search_store | 8 | 120.0 | clk | 91.14, 102.06, 98.79, 89.24 | 0 of 4 | banks[9].port.arbiter.grant.Q to banks[9].port.bank.memory.0.2.ADB9, 1.65 ns logic, 9.32 ns routing |
| search_table | 8 | 120.0 | clk | 131.16, 118.84, 118.81, 121.51 | 2 of 4 | levels[4].level.piece_equal.Q to levels[4].level.out_stage.DI, 1.48 ns logic, 6.15 ns routing |
| row_parser_unit | 8 | 120.0 | core_clk | 105.89, 121.64, 121.94, 116.82 | 2 of 4 | parser.group.Q to parser.s1_mask_a.DI, 1.65 ns logic, 7.79 ns routing |
| row_parser_unit | 8 | 120.0 | rx_clk | 149.72, 173.94, 188.25, 166.67 | 4 of 4 | row_fifo.write_pointer.Q to row_fifo.early.two_free.DI, 2.18 ns logic, 4.50 ns routing |
| reorder_packer_unit | 8 | 120.0 | clk | 114.36, 125.14, 127.89, 113.91 | 2 of 4 | reorder.head.Q to reorder.expected.0.7$DPRAM_COMB3.WAD3, 1.85 ns logic, 6.89 ns routing |
| link_rx_unit | 8 | 114.3 | core_clk | 132.78, 133.69, 139.06, 120.90 | 4 of 4 | receiver.row_fifo.commit_copy.destination_data.Q to receiver.row_fifo.single.memory.0.1.ADB11, 2.01 ns logic, 5.52 ns routing |
| link_rx_unit | 8 | 114.3 | ctrl_clk | 115.65, 116.89, 127.32, 111.42 | 3 of 4 | receiver.request_fifo.read_pointer.Q to receiver.request_fifo.memory_data.DI, 1.84 ns logic, 6.81 ns routing |
| link_rx_unit | 8 | 114.3 | rx_clk | 104.80, 111.14, 103.92, 112.78 | 0 of 4 | receiver.lane_history.Q to receiver.locked_sync.d.CE, 1.84 ns logic, 7.71 ns routing |
| link_rx_unit | 8 | 114.3 | sdram_clk | 138.66, 111.93, 114.10, 129.03 | 2 of 4 | receiver.upload_fifo.read_pointer.Q to receiver.upload_fifo.single.memory.0.0.ADB9, 1.83 ns logic, 5.38 ns routing |
| link_rx_unit | 8 | 114.3 | tx_clk | 222.07, 226.14, 192.09, 214.13 | 4 of 4 | receiver.epoch_crossing.held.Q to receiver.epoch_crossing.request.CE, 1.29 ns logic, 3.21 ns routing |
| link_rx_unit | 7 | 114.3 | core_clk | 99.18, 99.20, 110.34, 116.13 | 1 of 4 | receiver.row_fifo.commit_copy.destination_data.Q to receiver.row_fifo.staged.level[0].spare_data.CE, 1.92 ns logic, 8.17 ns routing |
| link_rx_unit | 7 | 114.3 | ctrl_clk | 106.30, 96.11, 110.18, 109.82 | 0 of 4 | receiver.request_fifo.read_pointer.Q to receiver.request_fifo.read_gray.DI, 2.12 ns logic, 7.28 ns routing |
| link_rx_unit | 7 | 114.3 | rx_clk | 97.31, 94.63, 95.77, 92.51 | 0 of 4 | receiver.aligned_word.Q to receiver.some_pattern.DI, 2.94 ns logic, 7.34 ns routing |
| link_rx_unit | 7 | 114.3 | sdram_clk | 106.28, 109.65, 100.59, 109.85 | 0 of 4 | receiver.upload_fifo.read_pointer.Q to receiver.upload_fifo.read_gray.DI, 2.33 ns logic, 7.08 ns routing |
| link_rx_unit | 7 | 114.3 | tx_clk | 156.76, 187.30, 184.23, 205.47 | 4 of 4 | tx_state.Q to receiver.epoch_crossing.held.CE, 1.50 ns logic, 4.88 ns routing |
| link_tx_unit | 8 | 114.3 | core_clk | 116.55, 146.76, 128.06, 126.61 | 4 of 4 | transmitter.key_fifo.write_pointer.Q to transmitter.key_fifo.banked.bank[1].cells.0.21$DPRAM_COMB3.W, 1.74 ns logic, 6.84 ns routing |
| link_tx_unit | 8 | 114.3 | ctrl_clk | 213.36, 235.07, 172.06, 165.81 | 4 of 4 | transmitter.response_fifo.write_pointer.Q to transmitter.response_fifo.write_pointer.CE, 1.29 ns logic, 3.39 ns routing |
| link_tx_unit | 8 | 114.3 | rx_clk | 198.61, 219.93, 225.23, 220.85 | 4 of 4 | rx_in.Q to transmitter.host_crossing.held.CE, 1.29 ns logic, 3.74 ns routing |
| link_tx_unit | 8 | 114.3 | tx_clk | 100.49, 94.10, 96.37, 102.87 | 0 of 4 | transmitter.send.Q to transmitter.unit_last.DI, 3.67 ns logic, 6.28 ns routing |
| link_tx_unit | 7 | 114.3 | core_clk | 99.94, 113.28, 88.12, 111.06 | 0 of 4 | transmitter.key_fifo.read_pointer_synced.Q to transmitter.key_fifo.banked.bank[0].cells.0.9$DPRAM_COMB3.WR, 2.04 ns logic, 7.97 ns routing |
| link_tx_unit | 7 | 114.3 | ctrl_clk | 151.70, 157.04, 159.59, 165.86 | 4 of 4 | transmitter.response_fifo.write_pointer.Q to transmitter.response_fifo.write_pointer.CE, 1.29 ns logic, 5.30 ns routing |
| link_tx_unit | 7 | 114.3 | rx_clk | 179.66, 195.81, 198.61, 173.04 | 4 of 4 | rx_in.Q to transmitter.host_crossing.held.CE, 1.50 ns logic, 4.07 ns routing |
| link_tx_unit | 7 | 114.3 | tx_clk | 81.67, 76.53, 83.57, 75.96 | 0 of 4 | transmitter.send.Q to transmitter.unit_last.DI, 4.24 ns logic, 8.01 ns routing |
| ooc_sdram | 8 | 166.7 | clk | 125.77, 146.52, 145.18, 149.37 | 0 of 4 | memory.upload.write_column.Q to memory.upload.read_missing.DI, 1.29 ns logic, 6.66 ns routing |
| ooc_sdram | 8 | 166.7 | core_clk | 127.83, 108.94, 135.08, 128.62 | 0 of 4 | memory.entry_fifo.read_pointer.Q to memory.entry_fifo.read_data.DI, 1.65 ns logic, 6.17 ns routing |
| ooc_sdram | 8 | 166.7 | ctrl_clk | 293.17, 257.14, 238.55, 290.61 | 4 of 4 | memory.status_copy.request_sync.q.Q to upload_busy.CE, 0.57 ns logic, 2.84 ns routing |
| skn_ctrl | 8 | 66.7 | core_clk | 121.05, 124.16, 123.32, 118.78 | 4 of 4 | counters.visit.Q to counters.fold_amount.DI, 2.06 ns logic, 6.21 ns routing |
| skn_ctrl | 8 | 66.7 | ctrl_clk | 120.16, 117.12, 102.06, 119.55 | 4 of 4 | response_data.Q to response_data.DI, 1.48 ns logic, 6.85 ns routing |

The lane, control and the link units' crossing clocks meet on every seed. The store misses on
every seed: its bank stage drives the EBR address of four EBR rows in the cycle of its decision.
The top table, the parser with the row FIFO's read side and the reorder buffer with the packer
meet on two seeds of four, with 6 to 8 ns of routing on short logic. The receiver's word clock
misses at grade 8 on its synchronizer and frame decision, and the transmitter's on its next-frame
decision (`send` to `unit_last`, 3.7 ns of logic), which at grade 7 falls to 76 to 84 MHz, below
even the link's own 85.71 MHz. The sdram unit reaches 125.77 to 149.37 MHz against 166.7, its limit
the upload buffer's column compare.

The figures of each unit before its changes, and the changes, are in runs/2026-12-22-ooc-units.md,
runs/2026-12-22-ooc-sdram.md, runs/2026-12-22-ooc-table.md, runs/2026-12-22-ooc-ctrl.md and
runs/2026-12-22-ooc-store.md.
