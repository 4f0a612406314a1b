# The transmitter's piece flop: the committed seed and seeds 2 and 4 meet every clock

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of e868d8b with an empty build folder.
The commit adds to 146a988 (runs/2026-12-24-full-pnr-15.md) the transmitter's piece flop
(runs/2026-12-23-ooc-linktx-4.md), the receiver's refusal runs in its testbench and documents. No
core RTL changed, but the netlist did, so every placement is new. The four seeds ran beside the
last route of 146a988, the four seeds of 48bdfff and the netlist and top-level runs. Placement
took 854 to 1,071 s a seed.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 98.66 | 140.63 | 107.23 | 120.44 | 81.25 | 0 | passes, 82 crossings | 5,074 s |
| 2 | 97.32 | 144.70 | 101.72 | 118.34 | 88.54 | 0 | passes, 82 crossings | 5,197 s |
| 3 | not finished: about 96,000 wires overused after 7,668 s of routing, when the session ended its runs | | | | | | | |
| 4 | 95.49 | 142.57 | 97.56 | 130.45 | 81.54 | 0 | passes, 82 crossings | 4,676 s |

Seed 1 used 73,538 logic cells and 47,882 flops.

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: none; worst 10.14 ns in the parser, then 9.90 in control and 9.87 from the banks into lanes
seed 2: none
seed 4: 4 at 10.47 in the admission unit (busiest-bank count)
```

On seed 1 the load hold family that failed seed 1 of 146a988 is not among the endpoints over
9.6 ns. It stays a placement risk, which 48bdfff removes by taking the hold into each decision in
its last LUT (runs/2026-12-24-full-pnr-17.md). The placement of seed 1 is
`runs/2026-12-24-full-pnr-16-placement.png`.
