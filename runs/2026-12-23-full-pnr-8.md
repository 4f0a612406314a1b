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

`runs/2026-12-23-full-pnr-8-placement.png` shows seed 1 in unit colours (`flow/placement_map.py`):
lanes blue, store banks and return buses red, top table orange, search write, scrub and dispatch
purple, parser, reorder buffer and packers green, link receiver cyan, link transmitter teal, sdram
brown, control pink, clocks and top level grey. The sdram domain now sits in its box along the top
edge. The lanes still fill the space that the other units leave.

## What followed

The upload FIFO's read now passes two register stages, as the row FIFO's does, and the region holds
only the sdram units, not the other sides of their crossings (4db1b66, next section). The
core-empty flag still reaches the configuration copy and the key layout's enables in the cycle it
is formed; registering it at its source is the next change and has not been made.
