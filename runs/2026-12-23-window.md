# Credit window derived again

The window's core part was still 136 cycles while the core's share of a row's latency had grown,
and its 0.56 us link margin came from a sweep whose 0.95 and 1.2 us points ran with the `LINK_RTT`
of the 0.7 us point. Both were derived again on the RTL of 4f17687 (no RTL change since), with the
testbench that applies `LINK_RTT` at every turnaround. The admission model was also brought to the
transmitter's replay slot timing.

## Core part

Counted from the latency table of the specification (section "Latency"), whose cycle counts were
made in the RTL:

| Step | Previous count | RTL |
|---|---|---|
| Row FIFO read registers | 2 | 2 |
| Parser, word 0 to the fourth lookup | 8 | 10 |
| Top table | 21 + 5 | 27 |
| Dispatch and 9 probes, queueing and replays | 98 + 1 | 98 + 1 (87 with no queue) |
| Reorder and packer, result to key FIFO write | 7 | 8 |
| Total | 142 | 146 |

`WINDOW_CYCLES` is now 146. The probe term keeps the budget's allowance and was not measured.

## Sweep

The testbench had no way to set the window, so `tb/top/run.sh` now takes `WINDOW_NS` and
`WINDOW_CYCLES` from the environment, passes them as defines that `tb_top` hands to `skn_top`, and
builds each setting in a folder of its own. Every log prints the window it was built with
(`credit window 290 core cycles and LINK_RTT`), which was checked against the conversion for every
build below.

```
CORE_MHZ=90 WINDOW_NS=1600 WINDOW_CYCLES=146 sh tb/top/run.sh credits_rate
CORE_MHZ=70 WINDOW_NS=1600 WINDOW_CYCLES=146 sh tb/top/run.sh credits_rate full_rate one_bank_change
```

`credits_rate`, rows a second after the first 400 rows of each turnaround and the worst row of its
2,000, with `WINDOW_CYCLES` 146:

| Core | `WINDOW_NS` | T_w | 0.7 us | 0.95 us | 1.2 us |
|---|---|---|---|---|---|
| 90 MHz | 1,100 | 245 | 14.95M, 2.698 us | 14.34M, 2.640 us | 14.38M, 2.647 us |
| 90 MHz | 1,150 | 249 | 16.34M, 2.676 us | 15.90M, 2.679 us | 16.37M, 2.706 us |
| 90 MHz | 1,200 | 254 | 16.70M, 2.784 us | 16.61M, 2.721 us | 16.32M, 2.633 us |
| 90 MHz | 1,250 | 258 | 16.96M, 2.633 us | 16.43M, 2.775 us | 16.89M, 2.715 us |
| 90 MHz | 1,300 | 263 | 17.10M, 2.638 us | 16.83M, 2.780 us | 17.07M, 2.639 us |
| 90 MHz | 1,500 | 281 | 17.19M, 2.764 us | 17.15M, 2.668 us | 17.13M, 2.624 us |
| 90 MHz | 1,600 | 290 | 17.15M, 2.715 us | 17.20M, 2.644 us | 17.15M, 2.664 us |
| 90 MHz | 1,700 | 299 | 17.15M, 2.707 us | 17.17M, 2.757 us | 17.12M, 2.857 us |
| 90 MHz | 1,770 | 305 | 17.20M, 2.709 us | 17.18M, 2.850 us | 17.15M, 2.689 us |
| 70 MHz | 1,500 | 251 | 16.29M, 3.505 us | 15.98M, 3.447 us | 15.97M, 3.395 us |
| 70 MHz | 1,550 | 254 | 16.65M, 3.574 us | 16.49M, 3.450 us | 16.41M, 3.478 us |
| 70 MHz | 1,600 | 258 | 16.94M, 3.536 us | 16.90M, 3.702 us | 16.78M, 3.654 us |
| 70 MHz | 1,700 | 265 | 16.89M, 3.497 us | 16.83M, 3.476 us | 16.91M, 3.507 us |
| 70 MHz | 1,770 | 269 | 17.11M, 3.429 us | 16.99M, 3.569 us | 17.03M, 3.564 us |

The 1,100 and 1,150 ns builds at 90 MHz and the 1,500 ns build at 70 MHz fail `credits_rate`
(`rate under 16M rows/s at turnaround 0.950000`). No row of any run was over 4 us. The shortest
passing window was 1,200 ns at 90 MHz and 1,550 ns at 70 MHz, both at a T_w of 254 cycles, so
the 70 MHz core sets the margin: 1,550 - 1,210 = 0.34 us over the receive share, the 0.5 us of
the `LINK_RTT` rule and the 0.14 us status wait. At 1,550 ns the 70 MHz rates were within 2.6% of
16M, and the uniform rows of `one_bank_change` ran at 15.59M rows/s (that rate has no check), so
one step more was kept. `WINDOW_NS` is 1,600, a margin of 0.39 us.

Every figure is one run of one seed. Near the threshold the rate does not rise steadily with T_w:
at 0.95 us 1,250 ns at 90 MHz gave 16.43M against 16.61M at 1,200 ns, and the previous window at
70 MHz (259 cycles) gave 16.22M at 1.2 us against 16.78M at 258.

## Before and after

| Run | 1,770 ns + 136, 90 MHz | 1,600 ns + 146, 90 MHz | 1,770 ns + 136, 70 MHz | 1,600 ns + 146, 70 MHz |
|---|---|---|---|---|
| T_w | 295 cycles | 290 cycles | 259 cycles | 258 cycles |
| `credits_rate` 0.7 / 0.95 / 1.2 us | 17.17M / 17.19M / 17.16M | 17.15M / 17.20M / 17.15M | 16.80M / 16.85M / 16.22M | 16.94M / 16.90M / 16.78M |
| `credits_rate` worst row | 2.748 us | 2.715 us | 3.730 us | 3.702 us |
| `full_rate` | 17.07M, worst 2.849 us | 17.07M, worst 2.906 us | 16.65M, worst 3.712 us | 16.56M, worst 3.808 us |
| `full_rate` largest core latency | 176 cycles | 177 cycles | 194 cycles | 200 cycles |
| `one_bank_change`, steady rows over 4 us | 0 of 1,916, worst 2.836 us | 0 of 1,917, worst 2.588 us | 0 of 1,924, worst 3.173 us | 0 of 1,927, worst 3.337 us |
| `one_bank_change`, one-bank rate | 5.43M | 5.53M | 3.93M | 3.91M |

Every uniform row of `full_rate` stayed within 4 us at both clocks. The after columns were run on
the default build (`sh tb/top/run.sh` and `CORE_MHZ=70`), which gave the same figures as the
builds with the values passed in. All 25 scenarios then passed at 90 MHz with the new defaults
(`RUNS=2 sh tb/top/run.sh all`). At 70 MHz (`CORE_MHZ=70 RUNS=4 sh tb/top/run.sh all`) 24 passed
and `dropped_count` failed two of its own stimulus checks:

```
check failed at 4434.940 us: counter 0x434 reads 0 before the core reset with no row, so a clear could not be seen
rows dropped at the switches with the host stopped 0, with the host sending 0, after the core resets 0
check failed at 4644.366 us: no row dropped at a switch with the host sending
```

The scenario needs a row that the host sends after a switch's write to be dropped. With the
previous window at 70 MHz it passes with exactly one such row (`with the host sending 1`), and
with the new one none falls in that gap, so the counter is never exercised. Every key matched
and no row was lost (`rows keyed 3020 of 3020`). The stimulus was not changed here.

## Model

The admission model screened the same windows with the busiest-bank gate (uniform keys, the
replay arbiter, seed 1). It kept 16M rows/s at every turnaround from 1,100 ns at 90 MHz and from
1,250 ns at 70 MHz (1,200 ns gave 15.86M at 0.7 us), 0.3 us short of the top level at 70 MHz, as
its core is faster than the RTL. The window was taken from the top-level runs only.

The model freed a replay slot 6 transmit words after the end of the host frame that carries the
acknowledgement. `link_tx` registers the arrival (`host_arrived`, `ack_taken`) and moves `base` a
word later than before, so the model now takes 7 words (`SLOT_FREE_WORDS`). The card's own ack
moves stay at 6. `pytest tests` passed before and after (341 passed, 3 xfailed). The comparison of
`python -m skn_model.admission` moved only where the ack spacing is off:

| Rule, 90 MHz | 6 words | 7 words |
|---|---|---|
| Previous, 3,100 ns, 8 reads a row | 570 of 8,000 over, 4.474 us, 17.13M | 725 of 8,000, 4.512 us, 17.12M |
| Paced, 1,630 ns + 132, 8 reads a row | 999 of 8,000, 4.641 us, 17.16M, C 74 | 932 of 8,000, 4.576 us, 17.15M, C 73 |
| Paced, worst uniform row | 4.007 us | 4.106 us |
| Credit gap only, worst uniform row | 2.378 us | 2.372 us |
| Credit gap only, `credits_rate` at 1.2 us | 17.15M | 17.16M |
| 1,770 ns + 136, credit gap only, uniform rate | 17.15M | 17.14M |

The 72 and 70 MHz rows of the first two rules also moved (70 MHz previous: 1,145 to 938 rows over
at 8 reads). The design's rows, with credits and acks spaced, are unchanged.

## Open

- The model's `DESIGN` and `HOT_BANK` rules still carry 1,770 ns + 136 cycles, and its core
  constants (top table 21, parser 8) predate the RTL's; its tests were not moved to the new window.
- The probe term of the core part is the budget's allowance, not a measured figure, and the latency
  table was not timestamped again after the top table's compare stages.
- No sweep ran at 72, 75 or 80 MHz, with another vector seed, or with register traffic.
- `dropped_count` fails at 70 MHz with the new window, because its switch with the host sending no
  longer drops a row (above). Its stimulus needs a wider gap, or a check of the drop that does not
  depend on the core clock. Followed by 3d68b80: before each switch with the host sending, the
  host waits for an empty card and 8 credits and sends a full row frame right behind the write,
  and the scenario then drops and counts rows at every core clock of the testbench (4, 5 and 5 at
  70 MHz).
- README known issues 24 and 29 describe the state before these changes.
