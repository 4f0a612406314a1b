# Every unit alone out of context at f66b5c9

`JOBS=1 make ooc-all` on a clean clone of f66b5c9, seeds 1 to 4, beside two whole-design routes.
The commit adds to 4f17687 (runs/2026-12-23-ooc-all-2.md) the store's pointer grant and the core's
load hold flop (116442a), the top table's reset function, the link units' grade-7 changes
(runs/2026-12-23-ooc-linkg7.md), the key layout's place stage (runs/2026-12-23-ooc-unitooc.md) and
the new credit window defaults. The lane was timed again at d6ee027, which registers its loss twice
for the replay count: `SEEDS="1 2 3 4" make ooc-lane` on a clean clone.

| Unit | Clock | 4f17687, met on | f66b5c9, met on |
|---|---|---|---|
| lane | core | 4 of 4 | 4 of 4; at d6ee027 3 of 4 (124.08, 130.24, 119.89, 125.82) |
| store, EBRs bound as in the whole design | core | 3 of 4 | 4 of 4 (120.92, 125.13, 120.11, 124.32) |
| store, EBRs placed freely | core | 0 of 4 | 0 of 4 |
| top table | core | 4 of 4 | 4 of 4 |
| parser with the row FIFO's read side | core | 3 of 4 | 4 of 4 (143.10 to 164.66) |
| reorder buffer and packers | core | 4 of 4 | 4 of 4 |
| link receiver, grade 8 | rx word | 3 of 4 | 3 of 4 (111.07 on seed 3) |
| link receiver, grade 7 | rx word | 2 of 4 | 0 of 4 (101.16 to 112.31) |
| link receiver, grade 7 | ctrl | 2 of 4 | 4 of 4 |
| link transmitter, grade 8 | tx word | 4 of 4 | 4 of 4 |
| link transmitter, grade 7 | tx word | 0 of 4 | 0 of 4 (109.51 to 114.29) |
| sdram unit | sdram | 3 of 4 | 2 of 4 (178.22, 174.13, 152.28, 166.09) |
| control | core, ctrl | 4 of 4 | 4 of 4 |

Every other clock of every unit meets on all four seeds. The table as `flow/ooc_all.sh` wrote it:

| Unit | Grade | Target MHz | Clock | Fmax MHz by seed | Met on | Limiting path, first seed |
|---|---|---|---|---|---|---|
| search_lane | 8 | 120.0 | clk | 129.37, 127.13, 122.87, 124.08 | 4 of 4 | slice_equal.Q to oldest.DI, 1.48 ns logic, 6.26 ns routing |
| search_store | 8 | 120.0 | clk | 120.92, 125.13, 120.11, 124.32 | 4 of 4 | banks[15].port.bank.memory.0.1.DOB10 to groups[1].group.bus_word.M, 4.75 ns logic, 3.52 ns routing |
| search_store (EBRs placed freely) | 8 | 120.0 | clk | 89.02, 102.07, 107.99, 96.01 | 0 of 4 | banks[5].port.bank.memory.0.2.DOA10 to groups[0].group.bus_word.M, 4.59 ns logic, 6.65 ns routing |
| search_table | 8 | 120.0 | clk | 133.44, 140.59, 127.67, 132.40 | 4 of 4 | levels[4].level.check_stage.Q to levels[4].level.compare_stage.DI, 0.57 ns logic, 6.92 ns routing |
| row_parser_unit | 8 | 120.0 | core_clk | 154.89, 143.10, 164.66, 155.62 | 4 of 4 | layout.fetched_entry.Q to layout.size.DI, 2.11 ns logic, 4.34 ns routing |
| row_parser_unit | 8 | 120.0 | rx_clk | 222.37, 184.74, 196.12, 204.58 | 4 of 4 | row_fifo.commit_pointer.Q to row_fifo.free_count.DI, 1.55 ns logic, 2.95 ns routing |
| reorder_packer_unit | 8 | 120.0 | clk | 140.19, 135.26, 143.55, 141.54 | 4 of 4 | packer.step.Q to packer.bits_field.DI, 1.48 ns logic, 5.66 ns routing |
| link_rx_unit | 8 | 114.3 | core_clk | 146.26, 148.32, 154.37, 165.43 | 4 of 4 | receiver.row_fifo.single.memory.0.1.DOB11 to receiver.row_fifo.staged.level[0].output_data.DI, 4.44 ns logic, 2.39 ns routing |
| link_rx_unit | 8 | 114.3 | ctrl_clk | 167.76, 142.17, 155.67, 157.01 | 4 of 4 | request_ready.Q to receiver.request_fifo.memory_data.DI, 1.29 ns logic, 4.67 ns routing |
| link_rx_unit | 8 | 114.3 | rx_clk | 122.87, 124.21, 111.07, 131.04 | 3 of 4 | receiver.upload_fifo.early.two_free.Q to receiver.row_fifo.free_count.DI, 1.65 ns logic, 6.48 ns routing |
| link_rx_unit | 8 | 114.3 | sdram_clk | 156.13, 147.17, 158.00, 156.67 | 4 of 4 | receiver.upload_fifo.single.memory.0.2.DOA12 to receiver.upload_fifo.staged.level[0].output_data.DI, 4.28 ns logic, 2.13 ns routing |
| link_rx_unit | 8 | 114.3 | tx_clk | 194.48, 208.51, 227.58, 180.90 | 4 of 4 | tx_state.Q to receiver.epoch_crossing.request.CE, 1.12 ns logic, 4.03 ns routing |
| link_rx_unit | 7 | 114.3 | core_clk | 131.37, 128.60, 133.76, 127.05 | 4 of 4 | receiver.row_fifo.single.memory.0.2.DOB11 to receiver.row_fifo.staged.level[0].output_data.DI, 5.25 ns logic, 2.36 ns routing |
| link_rx_unit | 7 | 114.3 | ctrl_clk | 134.46, 123.70, 136.05, 120.34 | 4 of 4 | request_ready.Q to receiver.request_fifo.memory_data.DI, 1.50 ns logic, 5.94 ns routing |
| link_rx_unit | 7 | 114.3 | rx_clk | 111.02, 101.16, 112.31, 106.22 | 0 of 4 | receiver.aligned_word.Q to receiver.word_crc.DI, 1.92 ns logic, 7.09 ns routing |
| link_rx_unit | 7 | 114.3 | sdram_clk | 135.21, 143.12, 137.59, 138.45 | 4 of 4 | receiver.upload_fifo.single.memory.0.3.DOB1 to receiver.upload_fifo.staged.level[0].spare_data.M, 5.05 ns logic, 2.35 ns routing |
| link_rx_unit | 7 | 114.3 | tx_clk | 175.75, 155.16, 175.81, 143.58 | 4 of 4 | tx_state.Q to receiver.epoch_crossing.held.CE, 1.29 ns logic, 4.40 ns routing |
| link_tx_unit | 8 | 114.3 | core_clk | 162.26, 166.56, 153.14, 169.29 | 4 of 4 | transmitter.key_fifo[0].part.free_count.Q to transmitter.key_fifo[0].part.banked.bank[0].cells.0.6$DPRAM_, 1.56 ns logic, 4.60 ns routing |
| link_tx_unit | 8 | 114.3 | ctrl_clk | 211.69, 180.77, 227.01, 188.22 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.free_count.DI, 1.12 ns logic, 3.61 ns routing |
| link_tx_unit | 8 | 114.3 | rx_clk | 217.06, 183.86, 181.52, 160.44 | 4 of 4 | transmitter.host_crossing.held.Q to transmitter.host_crossing.request.CE, 1.48 ns logic, 3.13 ns routing |
| link_tx_unit | 8 | 114.3 | tx_clk | 132.45, 125.77, 129.99, 137.55 | 4 of 4 | transmitter.select_quarter[2].bit_copy[1].flop.Q to transmitter.build_appended.DI, 1.29 ns logic, 6.26 ns routing |
| link_tx_unit | 7 | 114.3 | core_clk | 137.85, 133.69, 130.33, 146.86 | 4 of 4 | transmitter.key_fifo[3].part.free_count.Q to transmitter.key_fifo[3].part.banked.bank[1].cells.0.3$DPRAM_, 1.83 ns logic, 5.43 ns routing |
| link_tx_unit | 7 | 114.3 | ctrl_clk | 163.32, 186.50, 185.29, 176.52 | 4 of 4 | transmitter.response_fifo.free_count.Q to transmitter.response_fifo.single.memory.0.1$DPRAM_COMB3.WRE, 1.41 ns logic, 4.71 ns routing |
| link_tx_unit | 7 | 114.3 | rx_clk | 154.04, 196.50, 178.76, 173.31 | 4 of 4 | transmitter.host_crossing.held.Q to transmitter.host_crossing.held.CE, 1.71 ns logic, 4.78 ns routing |
| link_tx_unit | 7 | 114.3 | tx_clk | 114.29, 114.05, 109.77, 109.51 | 0 of 4 | transmitter.replay_ram.0.0.DOB7 to transmitter.framed.DI, 5.46 ns logic, 3.29 ns routing |
| ooc_sdram | 8 | 166.7 | clk | 178.22, 174.13, 152.28, 166.09 | 2 of 4 | memory.upload.waiting_next.Q to memory.upload.waiting_next.DI, 1.29 ns logic, 4.32 ns routing |
| ooc_sdram | 8 | 166.7 | core_clk | 178.60, 167.25, 198.45, 215.38 | 4 of 4 | memory.entry_fifo.holding.Q to memory.entry_fifo.read_data.DI, 0.94 ns logic, 4.66 ns routing |
| ooc_sdram | 8 | 166.7 | ctrl_clk | 328.41, 290.36, 244.14, 231.27 | 4 of 4 | memory.status_copy.request_sync.q.Q to memory.status_copy.destination_data.CE, 0.57 ns logic, 2.47 ns routing |
| skn_ctrl | 8 | 66.7 | core_clk | 121.05, 124.16, 123.32, 118.78 | 4 of 4 | counters.visit.Q to counters.fold_amount.DI, 2.06 ns logic, 6.21 ns routing |
| skn_ctrl | 8 | 66.7 | ctrl_clk | 120.16, 117.12, 102.06, 119.55 | 4 of 4 | response_data.Q to response_data.DI, 1.48 ns logic, 6.85 ns routing |

## Causes and what is open

The store now meets with its EBRs bound on every seed; its limit is still an EBR output crossing
about 3.5 ns of routing to the group's bus multiplexer, with no output register because one would
add a cycle to every probe. The lane's seed 3 at d6ee027 misses by 0.11 MHz on the decision flags
into the free-context pick (slice_equal to free_left, 6.87 ns of routing), a path that the replay
change does not touch. The sdram unit is limited by the upload buffer's wait flag and, on the
seeds that miss, by the controller's burst and activate decision; eight attempts on it
(runs/2026-12-23-ooc-unitooc.md) gave no consistent gain, and the fix that remains is to pipeline
that decision by a cycle. The link word clocks at grade 7 miss on the replay RAM's output into
the word formation (transmitter) and on the aligned word into its CRC and the frame decision into
the FIFOs' commit (receiver).
