# Units closed out of context: seeds 2 to 4 meet, the committed seed misses on the load hold

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of 146a988 with an empty build folder.
The commit adds to d6ee027 (runs/2026-12-23-full-pnr-14.md) the sdram controller's decision a cycle
ahead, the receiver's frame decision at the last word, the transmitter's replay RAM read a cycle
ahead, the lane's decision applied last to its context flags and the credit window length as a
flop, each timed alone in runs/2026-12-23-ooc-all-4.md. The four seeds ran beside a route of
d6ee027, the unit runs and, from 23:57, the four seeds of e868d8b. Placement took 961 to 1,038 s
a seed.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 88.08 | 147.78 | 100.64 | 112.91 | 92.36 | 0 | fails: bound M of the key FIFO | 4,927 s |
| 2 | 93.96 | 140.94 | 98.76 | 123.46 | 83.28 | 0 | passes, 82 crossings | 4,455 s |
| 3 | 92.28 | 148.61 | 100.83 | 110.90 | 88.18 | 0 | passes, 82 crossings | 4,755 s |
| 4 | 92.03 | 149.77 | 105.03 | 108.55 | 87.74 | 0 | passes, 82 crossings | 7,700 s |

Seed 1 used 73,718 logic cells and 47,870 flops.

Core endpoints over 10.3 ns (`flow/endpoints.py`):

```
seed 1: 1 at 11.35, the sdram unit's load hold into the admission unit; 1 at 10.36 in the parser; 1 at 10.33 between lanes
seed 2: 6 at 10.64 in the admission unit (busiest-bank count); 2 at 10.39, store into a lane
seed 3: 4 at 10.84 in the parser; 1 at 10.83, a bank into a lane; 3 at 10.77 between lanes
seed 4: 1 at 10.87, the sdram unit's load hold into the admission unit; 3 at 10.42, banks into lanes; 1 at 10.39 in the parser
```

Seed 1 misses on one endpoint, and the same endpoint is the worst of seed 4. The load hold flop
sits beside the sdram unit's output stage, whose flags it is worked out from, and its net to the
admission unit takes 5.08 ns. The hold then goes through the credit decision, which synthesis has
merged with the window compare, into one of the decision flops:

```
5.08  memory.load_hold_flop.Q -> memory.load_hold_flop_LUT4_C.C
2.24  core.admission_unit.epoch_change_next_LUT4_D.F -> core.admission_unit.window_base_next ... .C
11.35 ns at core.credit_hold_sync.q_LUT4_C_Z_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q.DI
```

The fix that follows is to take the hold into each decision in its last LUT, with the decisions
kept apart from it, so that the long net ends one LUT before a flop. That is 48bdfff
(runs/2026-12-24-full-pnr-17.md). The crossing check fails on seed 1 only because the key FIFO's
write clock misses, so its bound M cannot be shown. The placement of seed 1 is `runs/2026-12-24-full-pnr-15-placement.png`.
