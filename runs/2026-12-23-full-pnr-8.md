# Whole design, eighth place and route: the search loop restructured, four seeds routed

`make pnr SEEDS="1 2 3 4"` at b55872c, grade 8, the four seeds side by side: synthesis with
`-nowidelut`, every EBR bound and the sdram domain kept in a box along the top edge by
`flow/floorplan.py`, static placement, then router1 from the saved placement, the clock, crossing
and hold reports after each run. No allow-fail or allow-unconstrained option. Against the seventh
run the tree adds the search loop with the port stage registered beside the banks and the lane's
choice a cycle ahead (runs/2026-12-22-ooc-store.md), the transmit status gap with the paced
admission rule (runs/2026-12-22-admission-pacing.md), and the sdram region.

## Size

From the synthesis of b55872c (`build/synth/units.txt`), before packing:

| Unit | LUT4 | Flops | Carry cells | EBR |
|---|---|---|---|---|
| Search lanes (12) | 21,793 | 13,684 | 1,659 | 48 |
| Store, banks and return buses | 11,502 | 3,285 | 0 | 128 |
| Top table | 3,591 | 5,664 | 425 | 8 |
| Parser, reorder buffer, packer, admission | 6,899 | 5,763 | 220 | 8 |
| Link receiver | 3,487 | 2,978 | 188 | 8 |
| Link transmitter | 1,833 | 1,594 | 153 | 2 |
| SDRAM controller, loader, upload | 1,985 | 2,535 | 132 | 2 |
| Control | 1,622 | 2,470 | 223 | 1 |
| Whole design | 54,722 | 40,863 | 3,311 | 205 |

After packing, 68,780 of 83,640 logic cells (82%) and 40,776 flops.

## Result

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,197 s | 3,239 s | 72.21 | 65.35 | 105.25 | 94.22 | 54.09 | 0 violations | 2 of 1,810 inputs |
| 2 | 1,094 s | 3,312 s | 69.31 | 63.26 | 104.26 | 91.34 | 53.40 | 0 violations | 2 of 1,810 inputs |
| 3 | 1,128 s | 3,025 s | 64.49 | 68.03 | 100.26 | 92.16 | 57.57 | 0 violations | 2 of 1,810 inputs |
| 4 | 1,225 s | 3,659 s | 69.18 | 65.81 | 102.07 | 90.03 | 55.04 | 0 violations | 2 of 1,810 inputs |

Figures in MHz. At 471799b the core clock was 58.84 to 59.15 MHz and the sdram clock 53.85 to
60.36 on three seeds. The hold check read nextpnr's post-route analysis on every seed
(`flow/hold_check.py`). The crossing check now accepts every synchronized crossing, the three
rebuilt ones among them; its two problems on every seed are bound M of the loader FIFO and the key
FIFO, whose write clocks (sdram and core) miss their targets.

## Worst paths

The core clock's worst path is the same on three seeds: the parser's queue pointers (`queue_read`,
`queue_write`) through its pop logic to the core-empty flag, through the configuration copy's
enable and into the enables of the key layout's registers, 13.8 to 15.5 ns with 11.8 to 13.7 ns of
routing. On seed 3 the path passes through `memory.core_empty_held`, which the sdram region had
placed on the top edge, 5.13 ns away on one net. On seed 2 it starts at the reorder buffer's head.
The sdram clock's worst path on every seed is the upload FIFO's read: the EBR's output (4.26 ns
from the clock, no output register), 4 ns across the die to the upload unit in the region, and back
to the EBR's read address, 4.3 ns on one net.

## Placement

The placement picture of the next section's seed 1 is in unit colours (`flow/placement_map.py`):
lanes blue, store banks and return buses red, top table orange, search write, scrub and dispatch
purple, parser, reorder buffer and packers green, link receiver cyan, link transmitter teal, sdram
brown, control pink, clocks and top level grey. The sdram units sit in their box along the top
edge. The lanes still fill the space that the other units leave.

## Upload FIFO read registered, region narrowed (4db1b66)

Two changes followed from the worst paths above: the upload FIFO's read passes two register
stages, as the row FIFO's does, and the region holds only the sdram units (controller, loader,
upload and their reset and flag synchronizers), not the loader FIFO, the handshakes or the
core-empty flag. `flow/pnr.sh` on the same four seeds, the netlist synthesized apart
(`OUT=build/synth-a3`), side by side with the end of the first four routes:

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 897 s | 2,472 s | 74.53 | 131.32 met | 104.33 | 98.25 | 78.03 | 0 violations | 1 of 1,810 inputs |
| 2 | 823 s | 2,130 s | 65.71 | 131.53 met | 99.17 | 94.34 | 72.39 | 0 violations | 1 of 1,810 inputs |
| 3 | 870 s | 3,107 s | 76.74 | 140.15 met | 94.71 | 94.79 | 75.02 | 0 violations | 1 of 1,810 inputs |
| 4 | 741 s | 2,208 s | 70.22 | 126.95 met | 101.13 | 98.71 | 73.82 | 0 violations | 1 of 1,810 inputs |

The sdram clock now meets 125 MHz on all four seeds, the committed seed (1) among them, with its worst
path inside the loader (the entry FIFO's room flag to the load-cycle counter, 7.6 ns). The crossing
check's one problem is bound M of the key FIFO, whose write clock, the core clock, still misses.
The core clock's worst path is now a lane's result (`move`, `finished_pick`) into the search write
unit's drain count on seeds 1 and 4 (13.4 to 14.3 ns, 10 to 10.4 ns of it routing), on seed 2 the
reorder buffer's head through the parser's ready into the row FIFO's read stages (15.2 ns, 12.9 ns
routing), and on seed 3 the admission cap through the credit limit and the parser's ready into the
same read stages (13.0 ns, 9.3 ns routing). The picture (`runs/2026-12-23-full-pnr-8-placement.png`) is seed 1 of this tree.

## What followed

The core clock is the one clock that misses. Its worst paths are single-cycle handshakes between
units that the placer puts far apart: a lane's finished lookup and the write unit's drain count,
the parser's ready and the row FIFO's read stages, and, in the first four routes, the core-empty
flag into the configuration copy and the key layout's enables. Registering each at its source is
the next change and has not been made. The store alone still misses 120 MHz
(runs/2026-12-23-ooc-all.md).
