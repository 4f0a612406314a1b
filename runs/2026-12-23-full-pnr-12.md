# Probe loop pointer and load hold: the committed seed meets again

`make pnr` (grade 8, seeds 1 to 4, router1) at 116442a: 4f17687 (runs/2026-12-23-full-pnr-11.md)
with two changes for the paths that failed there. The store's bus pointers take their grant from a
one-hot copy of each lane's request kept in the store and from the grants of the group's banks,
instead of sharing the granted flags sent to the lanes, whose last LUT the placer had put in a lane
(the loop then crossed the die twice). The core's credit hold takes the loading state from a flop
in the sdram unit that holds the state of the next cycle, instead of decoding the flags there.
Neither changes a cycle; each new signal has an assertion against the logic it replaced and a
top-level plant (`load_hold`, `pointer_grant`) that fails at it. The four seeds ran side by side
with the top-level regression, three units' out-of-context runs and, from 16:44, four more routes.
Placement took 689 to 873 s a seed and routing 5,407 to 7,943 s.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check |
|---|---|---|---|---|---|---|---|
| 1 | 97.35 | 139.24 | 96.67 | 109.94 | 86.79 | 0 | passes, 82 crossings |
| 2 | 94.89 | 140.10 | 95.22 | 107.15 | 87.84 | 0 | passes, 82 crossings |
| 3 | 87.56, missed | 154.39 | 93.75 | 107.33 | 85.90 | 0 | bound M of the key FIFO parts not shown |
| 4 | 97.72 | 151.54 | 90.68 | 107.45 | 89.08 | 0 | passes, 82 crossings |

Seed 3 used 73,813 logic cells and 47,365 flops. Before, at 4f17687, the core clock reached 84.47,
87.73, 93.44 and 95.14 MHz.

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: none; worst 10.27 ns
seed 2: 4 at 10.54 in the admission unit (busiest-bank count)
seed 3: 1 at 11.42, bank grant into lane 5's replay register; 4 at 10.68, store grant into a lane's state
seed 4: none
```

The pointer and load hold families are gone from every seed. Seed 3 fails on a new path: the
lane's replay register, which only feeds the search's replay event count, was placed beside that
count, so the bank grant crossed to the lane (3.90 ns) and then back (3.43 ns). d6ee027 registers
the loss twice, so the count lags a cycle and the first register can stay in the lane.
The placement of seed 1 is `runs/2026-12-23-full-pnr-12-placement.png`.
