# Lane out of context on four seeds, and the credit window length as a flop

`SEEDS="1 2 3" make ooc-lane`, then `SEEDS=4 make ooc-lane`, on the tree of d371e67 (grade 8,
120 MHz, static placer, router2). The lane's RTL is that of 8547f48. Before is d6ee027
(runs/2026-12-23-ooc-all-3.md), whose seed 3 was run again here and gave the same 119.89 MHz.

| RTL | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met on |
|---|---|---|---|---|---|---|---|
| d6ee027 | 1,988 | 1,524 | 124.08 | 130.24 | 119.89 | 125.82 | 3 of 4 |
| decision applied last to the flags | 1,959 | 1,542 | 128.83 | 118.25 | 113.57 | 122.67 | 2 of 4 |
| 8547f48, and the context number copied | 1,947 | 1,550 | 120.39 | 125.87 | 127.98 | 124.08 | 4 of 4 |

## Cause

Seed 3 of d6ee027 missed on the decision into the context table. The compare flags passed two
LUTs of the decision and then the whole event priority of the table (issue, grant, decision, move,
dispatch) into a state flop, six LUT levels with 6.87 ns of routing:

```
Source slice_equal_TRELLIS_FF_Q_2.Q
Net decided_result_LUT4_Z_12_D_LUT4_D_Z[2] (69,47) -> (61,44)   2.10 ns
Net candidates_..._Z[3] (51,43) -> (44,42)                         1.56 ns
Sink free_left_LUT4_Z_D_TRELLIS_FF_Q_2.DI
1.48 ns logic, 6.87 ns routing
```

## Fix

A context in its decision cycle is in flight, so no other event of that cycle can reach it. The
next ready, finished and state values of every context are now formed from the other events, and
the decided context's own flags then take the outcome in their last LUT. The outcome comes from
the compare flags and two flops registered with the steps (a step to the right or left remains
and the read was correctable), so the uncorrectable flag and the step valids leave the decision.
A one-hot register of the decided context replaces the decoded ordering number in the table. The
old priority is kept for simulation, and an assertion compares the next flags and states with it
in every cycle. In a throwaway copy whose decided register also took scrub reads, the assertion
failed at the first scrub read of `uniform` (`context flags ... differ from the events in order`).

With only that change, seeds 2 and 3 moved to other paths and got worse: seed 3 to the choice of
the oldest candidate (a 3.68 ns net from a ready flag), seed 2 to the gathered context number
through the search-field LUT RAMs and the newer-copy select into the size adder (3.07 ns on the
number's own net). 8547f48 therefore also gives that number two copies (search_copies), one for
the search fields and one for the extents. The limiting paths of 8547f48:

| Seed | Limiting path | Logic, routing |
|---|---|---|
| 1 | choice_number through the decided-address LUT RAM into request_member | 1.65 ns, 6.65 ns |
| 2 | ready flag through the oldest choice into choice_number (LSR) | 1.94 ns, 6.00 ns |
| 3 | ready flag through the oldest choice into choice_number (LSR) | 1.94 ns, 5.87 ns |
| 4 | choice_number through the decided-address LUT RAM into request_group (LSR) | 1.76 ns, 6.30 ns |

Seed 1 keeps only 0.03 ns of slack. The issue stage (choice, LUT RAM read, copy select) is now the
lane's limit on every seed.

## Credit window length

Seed 2 of f66b5c9 missed the core clock on `LINK_RTT` through the window length adder into the
credit flops (11.18 ns at 90 MHz, runs/2026-12-23-full-pnr-13.md). In d371e67 the core keeps the
window length in a register of its own, loaded from the staged `LINK_RTT` plus the window base at
the same configuration copy that loads its copy of `LINK_RTT`. The register therefore equals the
live sum in every cycle, and the credit behaviour does not change by a cycle. A register loaded
from the live copy a cycle later would differ in the cycle after a copy. The hold covers the grant
there, but the pace level saturates at N in that cycle, so it would take the old N and the
pacing after a copy would change. An assertion of the core checks the equality in every cycle.
In a throwaway copy that loaded the register from the live copy, `tb-core` failed 1 of 35 cases,
the only one that changes `LINK_RTT` (`+rtt=1000`: `window length 423 differs from LINK_RTT 1000
and the base`). The other sums of configuration values before the decision, the cap and floor
bounds, were already flops. The admission unit alone synthesizes to 1,107 LUT4 and 584 CCU2C
against 1,095 and 591 (`make -C tb/core synth`).

As a check outside the flow, the admission unit was placed and routed out of context at 120 MHz
in a wrapper kept out of the repository, which registers every port and loads `LINK_RTT` (and,
for d371e67, the window length) from a staged register as the core does. Seed 1 of d6ee027 ended
on `LINK_RTT` into the credit flops (3.42 ns logic, 5.69 ns routing). At d371e67 that path limits
no seed, and the busiest-bank count and C into the credit flops are left:

| Admission in the wrapper | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| d6ee027 | 109.77 | 103.79 | 108.18 |
| d371e67 | 114.51 | 107.08 | 112.68 |

## Tests

`make lint` is clean. `make tb-core` passed 35 of 35 cases, and `make tb-link tb-ctrl tb-sdram
tb-search-cells`, the rest of `make tb-units`, passed with every plant caught. With the RTL search
core (`SEARCH=rtl sh tb/core/run_tests.sh`) 31 of 35 cases pass on d371e67 and on d6ee027, and
every line of the two outputs is the same. The four that fail are the busiest-bank gate cases of
known issue 25. `make tb-search` passed (table, store,
store cells and the six cases), and every lookup count of the six cases equals that of d6ee027.
`make -C tb/search planted` caught all 18 planted faults on 8547f48. The forced-return fault
follows its line into the next-flag logic, and the lane, value-write, finished-pick, left-step and
reset-issue faults apply to their lines unchanged. No row of the mutant table names a changed
line.
`RUNS=3 sh tb/top/run.sh smoke full_rate credits_rate one_bank_change single_bank switch
dropped_count` and the same at `CORE_MHZ=70` for `full_rate`, `credits_rate` and
`one_bank_change` passed on d371e67, each figure equal to that of the same runs on d6ee027 and to
the README's figures for f66b5c9:

| Scenario | d6ee027 | d371e67 |
|---|---|---|
| smoke | 8.26M rows/s, worst 2.366 us | 8.26M rows/s, worst 2.366 us |
| full_rate | 17.07M rows/s, worst 2.906 us | 17.07M rows/s, worst 2.906 us |
| credits_rate at 0.70, 0.95, 1.20 us | 17.15, 17.20, 17.15M rows/s | 17.15, 17.20, 17.15M rows/s |
| one_bank_change, steady one-bank rows | 0 of 1,917 over 4 us, worst 2.588 us | 0 of 1,917 over 4 us, worst 2.588 us |
| single_bank | 3.60M rows/s | 3.60M rows/s |
| switch | 539.8 us, image 1 11.33M rows/s | 539.8 us, image 1 11.33M rows/s |
| dropped_count | 14 rows dropped with the host sending | 14 rows dropped with the host sending |
| full_rate, 70 MHz | 16.56M rows/s, worst 3.808 us | 16.56M rows/s, worst 3.808 us |
| credits_rate, 70 MHz | 16.94, 16.90, 16.78M rows/s | 16.94, 16.90, 16.78M rows/s |
| one_bank_change, 70 MHz | 0 of 1,927 over 4 us, worst 3.337 us | 0 of 1,927 over 4 us, worst 3.337 us |

## Not run

The whole design was not placed and routed, so the window length register's effect on the core
clock is not measured, and nor is the lane's change in the whole design.
