# The committed seed and seed 3 meet every clock at f66b5c9

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of f66b5c9 with an empty build folder:
116442a (runs/2026-12-23-full-pnr-12.md) with the top table's reset function, the link units'
grade-7 changes, the key layout's place stage and the credit window of 1,600 ns and 146 cycles.
The four seeds ran side by side with `make ooc-all` (runs/2026-12-23-ooc-all-3.md), the top-level
regression, the netlist runs, a continuous integration run and, from 17:52, four routes of d6ee027.
Placement took 792 to 1,041 s a seed and routing 6,767 to 7,752 s; seed 4 was still routing when
the results below were written (over 9,000 s, about 15,000 overused wires, and falling slowly).

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check |
|---|---|---|---|---|---|---|---|
| 1 | 90.13 | 146.01 | 96.99 | 111.23 | 89.76 | 0 | passes, 82 crossings |
| 2 | 89.46, missed | 139.24 | 94.89 | 109.12 | 89.61 | 0 | bound M of the key FIFO parts not shown |
| 3 | 94.67 | 141.60 | 98.19 | 105.42 | 87.28 | 0 | passes, 82 crossings |
| 4 | not routed in the session | | | | | | |

Seed 1 used 73,795 logic cells and 47,557 flops. The routed netlist of seed 1 passes `smoke`
(`make netlist-routed`, 13.5 minutes and 6.0 GB to build).

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: 1 at 11.10, bank grant into lane 1's replay register; 12 at 11.02, busiest-bank count;
        1 at 10.50, load hold; 1 at 10.39 in the search's write unit
seed 2: 3 at 11.18, LINK_RTT through the window length adder into the credit flops;
        2 at 10.77, bank grant into a lane; 4 at 10.44, busiest-bank count
seed 3: 3 at 10.56, bank grant into a lane
```

Seed 1 meets with 0.01 ns to spare. Its worst path is the one that failed seed 3 of 116442a: the
grant crosses to the lane (3.73 ns) and back to the replay register beside the event count
(3.34 ns). d6ee027 registers the loss twice for the count (runs/2026-12-23-full-pnr-14.md). Seed 2 misses on a path that does not change in
operation: the window length, `LINK_RTT` plus the completion window, added and compared in the
same cycle as the credit decision. The credit hold already covers the two cycles after a
configuration copy, so the sum can be a flop; that is not done yet. The busiest-bank count (11.02
ns on seed 1) is the other path within 0.1 ns of the period.

The placement of seed 1 is `runs/2026-12-23-full-pnr-13-placement.png`.
