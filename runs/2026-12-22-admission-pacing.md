# Admission pacing and paced status frames

The paced admission rule, run at the top level with status frames spaced on the transmit link.
Runs at 90 MHz with `sh tb/top/run.sh` in `build/top`, the design against main at 852170f (the
previous rule, 3,100 ns window) built with `RTL_FROM=852170f`. The 70 MHz runs use copies of each
tree with the core PLL set to `CORE_CLKFB_DIV` 14 and `CORE_CLKOP_DIV` 8. The test host sets
`LINK_RTT` from the turnaround in 90 MHz cycles at both clocks.

## Rule

The card grants a credit while C < min(112, cap, max(8, W)) and, with C at 8 or more, only once
the pace level has reached N. The level rises by 2 max(8, W) a cycle and is emptied by every
grant. The window is 1,770 ns + 136 cycles (295 cycles at 90 MHz, 259 at 70 MHz).

## What failed first

The paced rule with the 1,630 ns + 132 cycle window kept every steady one-bank row within 4 us
(0 of 1,890, worst 3.933 us, against 153 over with the previous rule), but `full_rate` ended with
34 rows over 4 us and the cold start of `credits_rate` with 4:

```
full rate: worst latency 4.206 us at row 16182 over 36000 rows, 34 over 4.0 us
cold start: worst latency 4.050 us at row 1016 over 2000 rows, 4 over 4.0 us
```

The transmit link was the cause. The transmitter sent a status frame at every unit boundary where
the credit total had moved, and a second one after each, because the reported totals are taken
with the header, a word after the sender has chosen the next unit. Paced grants move the total
more evenly, so status frames took more of the link (31,509 status frames against 13,247 key
frames in `full_rate`), and key records waited behind them in frames already built into replay
slots.

## Fix

A status frame whose only news is a credit move or an ack move now starts at least G = 12 words
after the previous status frame. G comes from the link budget: with one key frame between two
such status frames, 3.71 + 0.48 G words must fit in 0.8 G, which leaves a fifth of the link for
responses, replays and status frames that go at once, and gives G of at least 11.6. The first
credit of an epoch, epoch and lock changes, retransmit requests and repeated acks go at once. The
credit can now wait up to 0.14 us longer on the card, so the window's link part grows by that much
(the host's `LINK_RTT` rule keeps the 0.38 us card share), and its core part by the 4 cycles that
the row FIFO read stages and the reorder release stage added.

Spacing only the credit moves, as first built, left the one-bank tail and the rate at odds
(90 MHz, one run each):

| Window | `credits_rate` at 1.2 us | `one_bank_change`, steady rows over 4 us |
|---|---|---|
| 1,630 ns + 132 cycles | 15.56M rows/s (missed) | 0 of 1,882 (3.776 us) |
| 1,700 ns + 132 cycles | 16.29M | 6 of 1,904 (4.190 us) |
| 1,720 ns + 132 cycles | 16.93M | 11 of 1,885 (4.212 us) |
| 1,770 ns + 132 cycles | 16.97M | 24 of 1,891 (4.411 us) |
| 1,770 ns + 136 cycles | 17.05M | 43 of 1,893 (4.399 us) |
| 1,770 ns + 136 cycles, acks spaced too (design) | 17.02M | 1 of 1,890 (4.022 us) |

Taking the reported totals at the sender's decision, which removes the repeated status frame,
was tried with credit spacing only and dropped: it sent fewer status frames (3,778 against 4,835
in `credits_rate`), but the repeated frames had been carrying fresh credits, and the rate at
1.2 us fell to 14.67M at 1,630 ns with 12 one-bank rows over. Its first version also let the
header carry a total and an epoch taken in different cycles, which `tb_link`'s switch case caught
("credit total fell within an epoch (1864, 0)").

## Results at 90 MHz

| Scenario | Main, 852170f | Design |
|---|---|---|
| `full_rate` | 17.11M rows/s, worst 3.777 us | 17.09M rows/s, worst 2.608 us |
| `credits_rate`, 0.7 us (cold start) | 17.23M, worst 3.490 us | 17.17M, worst 2.437 us |
| `credits_rate`, 0.95 us | 17.19M, worst 3.510 us | 17.17M, worst 2.486 us |
| `credits_rate`, 1.2 us | 16.64M, worst 3.605 us | 17.02M, worst 2.601 us |
| `one_bank_change`, steady rows over 4 us | 165 of 1,881, worst 4.646 us (FAIL) | 1 of 1,890, worst 4.022 us (FAIL) |
| `one_bank_change`, last 1,000 rows | 106 over, worst 4.569 us | 0 over, worst 3.902 us |
| `one_bank_change`, one-bank rate | 7.55M rows/s | 8.27M rows/s |
| `one_bank_change` at 0.7 us turnaround, steady rows over 4 us | 95, worst 4.461 us | 14, worst 4.169 us |
| `one_bank_change` at 1.2 us turnaround, steady rows over 4 us | 181, worst 4.621 us | 2, worst 4.002 us |
| `single_bank`, cap 12 | 4.12M, worst 3.243 us | 4.19M, worst 2.895 us |
| `bank_change`, full-depth rows | 3.49M, worst 3.634 us | 3.72M, worst 3.160 us |
| `credit_wrap` | 17.14M, worst 3.810 us | 17.14M, worst 2.618 us |
| `slow_host_burst` | worst 3.787 us | worst 2.513 us |
| `smoke` | worst 2.506 us | worst 2.319 us |
| `switch`, `switch_in_flight`, `link_drop`, `resets`, `status_loss` | pass | pass |
| status frames / key frames in `full_rate` | 29,185 / 15,086 | 13,736 / 21,687 |
| largest C in `credits_rate` | 70 | 71 |

```
one-bank rows after 10 us: worst latency 4.022 us at row 2375 over 1890 rows, 1 over 4.0 us
last 1000 rows: worst latency 3.902 us, 0 over 4 us
turnaround 1.20 us, LINK_RTT 97: 17.02M rows/s from row 4400, 16M reached 4.028 us after the start
full rate: worst latency 2.608 us at row 15204 over 36000 rows, 0 over 4.0 us
```

The other top-level scenarios pass, except `switch_key_edge` ("timed out waiting for the first
credit after the switch", 6 times) and `dropped_count` ("no row was waiting in the row FIFO at any
switch"), which fail in the same way on main at 852170f.

`make tb-link` passes with no change of expectation, and so do `make lint`, `make model-tests`
(318 passed, 2 expected failures) and the 30 `tb/core` cases. The core testbench's reference now
paces its grants, and it checks that the steps 2 max(8, W) summed since the last grant reach N at
every grant made with C at 8 or more. With the pace condition forced true in a copy of the
admission unit the check fails at once ("paced grant after steps summing to 18, window 423").

## Results at 70 MHz

Figures only. The test host's `LINK_RTT` is in 90 MHz cycles here, which lengthens N.

| Scenario | Main, 852170f | Design |
|---|---|---|
| `full_rate` | 16.93M rows/s, worst 4.541 us, 1,908 over 4 us | 17.06M, worst 3.545 us |
| `credits_rate`, 0.7 us | 16.93M, 99 rows over 4 us | 17.14M, worst 3.470 us |
| `credits_rate`, 0.95 us | 14.48M, 1 over | 17.02M, worst 3.320 us |
| `credits_rate`, 1.2 us | 9.29M | 16.40M, worst 3.227 us |
| `one_bank_change`, steady rows over 4 us | 1,012 of 1,926, worst 5.671 us | 397 of 1,913, worst 5.274 us |
| `one_bank_change`, last 1,000 rows | 507 over | 174 over, worst 4.739 us |

## Model

The admission model now steps the transmitter a word at a time, with frames built into replay
slots and the reported totals taken with the status header, and adds nothing to the budget's
receive and transmit shares. It reproduces the transmit end (uniform worst latency 4.007 us with
a status frame at every credit move and 2.378 us with the gap, against 4.206 and 2.588 us at the
top level), but its core is about 40 cycles faster than the RTL and it keeps 17.15M rows/s at
1.2 us where the top level had 15.56M, so the window was set from the top-level runs.

## Open

- One steady one-bank row of `one_bank_change` at 90 MHz ends at 4.022 us, so the target of no
  steady row over 4 us is missed by one row. With the host turnaround at 0.7 us instead of 0.95 us
  14 rows are over (4.169 us), 9 of them in the last 1,000 rows, and at 1.2 us 2 (4.002 us). At
  70 MHz 397 rows are over.
- A host that sends its rows in batches can still defeat pacing. No bound on unused credits was
  added.
- The model's core latency and the top level's rate at 1.2 us turnaround do not agree.
- Each top-level figure is from one run, with one set of vectors.
