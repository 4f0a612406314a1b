# Link units out of context at 114.3 MHz, grades 8 and 7, second pass

Both link units were timed alone on seeds 1 to 4 with every clock at 114.3 MHz, before at 4f17687
(`runs/2026-12-23-ooc-all-2.md`) and after at 90b00cb.

```
UNIT=link_tx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3 4" sh flow/ooc/link_unit.sh
UNIT=link_tx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_tx_unit.sv SEEDS="1 2 3 4" sh flow/ooc/link_unit.sh
UNIT=link_rx_unit FREQ=114.3 GRADE=7 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="1 2 3 4" sh flow/ooc/link_unit.sh
UNIT=link_rx_unit FREQ=114.3 GRADE=8 EXTRA=flow/ooc/link_rx_unit.sv SEEDS="1 2 3 4" sh flow/ooc/link_unit.sh
```

## Causes

At grade 7 the transmit word clock was limited on each seed by a different part of the frame
builder. The fill count went through its `< 7` compare, the `+ 9` or `+ 8` and the `- 7` in three
carry chains into `build_fill` and `key_pop_next` (seed 1). The same compare gated the shifter
(seed 3). The response store's LUT RAM was read without a register into the piece multiplexer,
and the key FIFO's bank select was followed by the half select and a 7-way binary byte
multiplexer (seed 4). Seed 2 was the key FIFO's flush into its read address.

The receive word clock was limited by the FIFOs' free count, whose gray decode and subtraction
followed the synchronizer in the same cycle. The receiver's ctrl clock at grade 7 was limited by
the request FIFO's read address, formed from the commit handshake's update flag through the
reader's ready in four LUT levels and a 4.1 ns net to 33 LUT RAMs.

```
before, tx grade 7 seed 1: transmitter.response_held.0.0_DO -> transmitter.key_pop_next, 2.62 ns logic, 6.65 ns routing
before, rx grade 7 seed 3: receiver.row_fifo.read_pointer_sync.stage[0] -> receiver.row_fifo.free_count, 2.11 ns logic, 8.15 ns routing
before, rx grade 7 seed 1: receiver.request_fifo.commit_copy.destination_update -> receiver.request_fifo.memory_data, 1.71 ns logic, 7.44 ns routing
```

## Fixes

| Change | File | Timing change |
|---|---|---|
| Bytes waiting one-hot (`fill_at`), next append and byte offset decided a cycle ahead | `link_tx.sv` | none |
| Offset, record half and piece source in hand-placed flops, one copy per quarter of the shifter, which is an and-or of seven offsets | `link_tx.sv` | none |
| Response store head read into a flop at the next read position | `link_tx.sv` | none |
| Error and duplicate compares of the status decision made on next-cycle values into flops | `link_tx.sv` | none |
| Free count from the decoded read pointer flop, each candidate in one carry chain | `skn_async_fifo.sv` | write side sees a read 1 write cycle later |
| Read address formed for both outcomes of the reader's ready, ready last | `skn_async_fifo.sv` | none |

Each flop that replaces logic has a simulation assertion against that logic, and each assertion
was seen to fail on a planted fault in a copy of the RTL (not kept): the response fill stepped by
two (`builder flags disagree`), the head read at `held_read` (`response head flop differs`), the
error flag compared with the current reported count (`pending flags disagree`), all in `tb_link`
seed 1, and the free count taken from the arriving pointer without its `- 1` (`free count 16
leads the read pointer`) in the FIFO testbench. A frame takes only responses held when it starts,
which were written at least two cycles before the head is read, so the head flop needs no write
bypass.

The free count is the only change of timing. It counts a read one write cycle later, so it is
never higher than the exact count and a write is only ever refused, never accepted, against the
old logic. No link word moves: the top-level rates, latencies and relock times are unchanged.

```
after, tx grade 7 seed 1: transmitter.replay_ram.0.0.DOB7 -> transmitter.framed, 5.46 ns logic, 3.29 ns routing
after, tx grade 7 seed 3: transmitter.key_fifo[3].part.read_pointer -> transmitter.credit_report (CE), 2.08 ns logic, 7.03 ns routing
after, tx grade 7 seed 4: sender unit -> status decision -> transmitter.unit, 1.71 ns logic, 7.42 ns routing
after, rx grade 7 seed 2: receiver.duplicate flags -> accept_seq -> receiver.upload_fifo.free_count, 1.92 ns logic, 7.97 ns routing
after, rx grade 8 seed 3: receiver.row_fifo.early.two_free -> accept_seq -> receiver.expected_row (CE), 1.48 ns logic, 7.53 ns routing
```

## Results

Fmax in MHz, seeds 1 to 4, target 114.3.

| Unit | Grade | Clock | Before (4f17687) | After (90b00cb) | Met before | Met after |
|---|---|---|---|---|---|---|
| link_tx_unit | 7 | core_clk | 127.86, 123.72, 126.45, 132.84 | 137.85, 133.69, 130.33, 146.86 | 4 of 4 | 4 of 4 |
| link_tx_unit | 7 | ctrl_clk | 150.56, 160.49, 140.85, 145.43 | 163.32, 186.50, 185.29, 176.52 | 4 of 4 | 4 of 4 |
| link_tx_unit | 7 | rx_clk | 188.18, 174.70, 162.21, 175.25 | 154.04, 196.50, 178.76, 173.31 | 4 of 4 | 4 of 4 |
| link_tx_unit | 7 | tx_clk | 107.89, 96.31, 104.37, 104.06 | 114.29, 114.05, 109.77, 109.51 | 0 of 4 | 0 of 4 |
| link_tx_unit | 8 | core_clk | 151.75, 149.66, 154.77, 144.63 | 162.26, 166.56, 153.14, 169.29 | 4 of 4 | 4 of 4 |
| link_tx_unit | 8 | ctrl_clk | 178.76, 172.32, 179.31, 168.52 | 211.69, 180.77, 227.01, 188.22 | 4 of 4 | 4 of 4 |
| link_tx_unit | 8 | rx_clk | 206.27, 223.02, 258.67, 217.25 | 217.06, 183.86, 181.52, 160.44 | 4 of 4 | 4 of 4 |
| link_tx_unit | 8 | tx_clk | 117.05, 118.01, 118.62, 120.70 | 132.45, 125.77, 129.99, 137.55 | 4 of 4 | 4 of 4 |
| link_rx_unit | 7 | core_clk | 132.52, 130.67, 135.04, 125.57 | 131.37, 128.60, 133.76, 127.05 | 4 of 4 | 4 of 4 |
| link_rx_unit | 7 | ctrl_clk | 109.36, 132.14, 111.58, 114.51 | 134.46, 123.70, 136.05, 120.34 | 2 of 4 | 4 of 4 |
| link_rx_unit | 7 | rx_clk | 116.67, 115.26, 97.54, 112.45 | 111.02, 101.16, 112.31, 106.22 | 2 of 4 | 0 of 4 |
| link_rx_unit | 7 | sdram_clk | 121.01, 133.12, 133.23, 136.15 | 135.21, 143.12, 137.59, 138.45 | 4 of 4 | 4 of 4 |
| link_rx_unit | 7 | tx_clk | 201.13, 194.48, 171.00, 227.48 | 175.75, 155.16, 175.81, 143.58 | 4 of 4 | 4 of 4 |
| link_rx_unit | 8 | core_clk | 145.73, 158.38, 159.31, 155.50 | 146.26, 148.32, 154.37, 165.43 | 4 of 4 | 4 of 4 |
| link_rx_unit | 8 | ctrl_clk | 135.01, 148.52, 139.78, 144.11 | 167.76, 142.17, 155.67, 157.01 | 4 of 4 | 4 of 4 |
| link_rx_unit | 8 | rx_clk | 136.54, 120.06, 106.94, 136.26 | 122.87, 124.21, 111.07, 131.04 | 3 of 4 | 3 of 4 |
| link_rx_unit | 8 | sdram_clk | 161.73, 163.45, 168.83, 159.34 | 156.13, 147.17, 158.00, 156.67 | 4 of 4 | 4 of 4 |
| link_rx_unit | 8 | tx_clk | 255.10, 219.25, 174.73, 231.75 | 194.48, 208.51, 227.58, 180.90 | 4 of 4 | 4 of 4 |

Synthesis out of context: transmitter 2,455 LUT4, 2,466 flops (2,317 and 2,331 at 4f17687),
receiver 3,933 LUT4, 4,283 flops (3,968 and 4,261).

`make lint` is clean and `make tb-link` passes with its FIFO testbench and every planted fault
still caught. Top level, `RUNS=3 sh tb/top/run.sh smoke full_rate credits_rate link_drop
crc_errors resets switch` (`crc_errors` is the link error scenario, there is no `link_errors`):
every scenario passes.

| Run | Before (4f17687) | After (90b00cb) |
|---|---|---|
| `full_rate` | 17.07M rows/s | 17.07M rows/s over 35,959 rows, worst core latency 176 cycles |
| `credits_rate` at 0.7 / 0.95 / 1.2 us | 17.17M / 17.19M / 17.16M rows/s | 17.17M / 17.19M / 17.16M rows/s |
| `link_drop`, lanes corrupted with the clock running | relocked 0.862 us | relocked 0.862 us, first resent row keyed 3.201 us after |

## What failed or is open

The transmit word clock at grade 7 still misses on every seed, seeds 1 and 2 by 0.01 and 0.25 MHz
and seeds 3 and 4 by about 4%. Its limits are now spread over the sender: the replay RAM's output
(5.05 ns clock to output) into the word formation, the status and credit compares into the
frame start, and the key FIFO's count into the frame start and the credit report's enable.

The receive word clock at grade 7 misses on every seed (101.16 to 112.31 MHz) and at grade 8 on
seed 3 (111.07 MHz). With the free count out of the way the limit is the frame decision
(`accept_seq`, `fifo_commit`) into the commit, rewind and free count of three FIFOs placed far
apart, with 7 to 8 ns of routing. Fewer seeds meet than before at grade 7, but the free count
change is not the cause: the same RTL with the old free count gave 109.18, 91.61, 108.41 and
104.09 MHz, below the figures after. The spread between seeds is about 8%, as in the first pass.

Four attempts did not help and are not kept. A shifter with separate key and response offset
flops (14 and-terms a bit) grew the transmitter by 462 LUT4 and gave 99.22, 113.69, 107.56 and
110.24 MHz at grade 7. The compare `send_ahead > window_used` in a flop, computed for each outcome
of the frame start (checked by assertion and `tb-link`), gave 111.00, 100.58, 113.21 and
103.70 MHz, with the limit moving to `window_used` into `goback`. The replay RAM's output masked
by two flops of its own and merged last into the formed word (its assertion failed on a planted
fault) gave 112.73, 106.01, 110.72 and 107.37 MHz, limited by the key FIFO's count into the credit
report's enable and by `card_ack` into `oldest_age`. The read count of the FIFOs without commit
in a flop, loaded from the decoded commit point's next value less each outcome of the read (its
assertion failed on a planted fault), gave 100.64, 113.61, 98.90 and 117.87 MHz, limited by
`window_used` into `send_ahead` and by the key FIFO's bank select into the shifter, each with
more than 8 ns of routing.

Not run: the whole design's place and route and its crossing check, the netlist smoke run and the
four-state run.
