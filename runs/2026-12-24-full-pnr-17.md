# The hold taken in last in the credit decision: all four seeds meet every clock

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of 48bdfff with an empty build folder.
The commit adds to e868d8b (runs/2026-12-24-full-pnr-16.md) one change in the admission unit. The
core's hold, whose load hold term comes from a flop beside the sdram unit's output stage, is taken
into each of the three grant decision flops in its last LUT, and the decisions without it are kept
apart by `keep` wires, so that synthesis cannot merge the hold into the window compare as it did on
seeds 1 and 4 of 146a988 (runs/2026-12-24-full-pnr-15.md). The module is equivalent to that of
e868d8b: `equiv_make`, `equiv_simple -seq 2` and `equiv_induct -seq 2` in Yosys prove all 9,190
compared signals of the two versions, the renamed intermediate decisions apart. `make tb-core`
passes 35 of 35 and `make tb-top-all` 25 of 25, with every rate and latency as at e868d8b. The four
seeds ran beside the routes of e868d8b and the netlist runs. Placement took 677 to 838 s a seed.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 97.53 | 150.78 | 102.01 | 116.39 | 89.50 | 0 | passes, 82 crossings | 4,165 s |
| 2 | 99.12 | 145.56 | 104.11 | 128.01 | 85.27 | 0 | passes, 82 crossings | 10,842 s, run again alone |
| 3 | 95.63 | 142.80 | 98.95 | 120.42 | 89.67 | 0 | passes, 82 crossings | 3,948 s |
| 4 | 98.97 | 140.17 | 99.43 | 113.26 | 90.25 | 0 | passes, 82 crossings | 4,656 s |

Seed 2 was stopped unfinished in the first run, with about 27,000 wires still overused after 5,875 s
of routing. It was run again alone (`make pnr SEEDS=2`) on a clean clone of f6988ab, whose RTL,
constraints and flow are those of 48bdfff, beside the four routes of 1e68881
(runs/2026-12-24-full-pnr-18.md). Placement took 964 s, and routing 10,842 s, with about 39,000
arcs still open between 5,100 and 6,800 s before it converged. So all four seeds of 48bdfff meet
every clock, hold and the crossing check.

Seeds 1 and 2 used 73,596 logic cells and 47,882 flops.

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: none; worst 10.25 ns between lanes, then 10.12 from the store into lanes
seed 2: none; worst 10.09 ns from the store into a lane
seed 3: 1 at 10.46, a bank into a lane; 1 at 10.31 in the parser
seed 4: none
```

The load hold family is not among the endpoints over 9.6 ns on seed 1. What is left nearest the
period is the probe loop between the store and the lanes and the parser, as on the earlier
commits.

The placement of seed 1 is `runs/2026-12-24-full-pnr-17-placement.png`.
