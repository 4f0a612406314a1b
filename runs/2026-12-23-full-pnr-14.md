# The lane's replay register in two stages: all four seeds meet every clock

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of d6ee027 with an empty build folder:
f66b5c9 (runs/2026-12-23-full-pnr-13.md) with the lane's loss registered twice for the replay
event count, so that the register fed from the bank grant can stay in the lane, and the event count
lags a cycle. The four seeds ran beside the four routes of f66b5c9 and the netlist and top-level
runs. Placement took 1,084 to 1,271 s a seed. Seed 4 was still routing when the session ended
its runs (about 20,000 overused wires after 7,300 s), so it was run again alone, `make pnr SEEDS=4`
on a clean clone of 46c1125 (whose RTL, flow and constraints are those of d6ee027; the earlier run's files were gone, so
the two were not compared, but the overuse again stood at about 20,400 wires after 7,130 s), beside four placements and routes of 146a988 and the unit runs. It
placed in 912 s and routed in 8,388 s.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 93.31 | 148.90 | 94.73 | 101.29 | 95.71 | 0 | passes, 82 crossings | 5,641 s |
| 2 | 97.56 | 141.90 | 87.58 | 107.87 | 89.58 | 0 | passes, 82 crossings | 4,920 s |
| 3 | 91.44 | 147.08 | 101.24 | 112.11 | 91.22 | 0 | passes, 82 crossings | 7,620 s |
| 4 | 96.39 | 136.46 | 93.20 | 112.23 | 90.35 | 0 | passes, 82 crossings | 8,388 s |

Seed 1 used 73,900 logic cells and 47,569 flops.

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: 4 at 10.72 in the parser; 1 at 10.72, bank grant into a lane; 1 at 10.62, store into a lane
seed 2: none; worst 10.25 ns
seed 3: 3 at 10.94 from the core into the admission unit; 1 at 10.32, store into a lane
seed 4: 2 at 10.37 inside lane 1, the decided-search LUT RAM into the gathered search
```

The replay family is gone from the three seeds. The lane's remaining grant path (10.6 to 10.7 ns) is the
grant into its context state, which the probe loop needs in that cycle. The placement of seed 1 is
`runs/2026-12-23-full-pnr-14-placement.png`.
