# Long handshakes registered: the core clock at 87.49 MHz

`flow/pnr.sh` with `OUT=build/pnr/i1-seedN`, grade 8, seeds 1 to 4, on the RTL of 3e525ae (the
core, store and search-core timing changes, without the busiest-bank gate and the one-hot lane
requests that followed) with the floorplan of 96489f6. The first launch stopped at placement on
every seed, because the floorplan still named the top table's EBRs by their names before the
table's rework (`floorplan: no EBR core.search.top_table.levels[3].level.block_copies.copies.0.0`);
the floorplan was corrected, and `make pack` now applies the floorplan before packing so that a
stale memory name fails in continuous integration.

## What changed and why

The endpoint pass (`flow/endpoints.py`, new in this run's flow) timed every core-clock endpoint of
the four routes of 4db1b66 and grouped those over 11.111 ns by the units their paths join: 343 to
978 endpoints a seed, in about a dozen families, each a one-cycle path between far units with
several LUT levels after the long net. It reproduces nextpnr's critical path of every clock on
every seed to 0.01 ns. The families were registered at their source or destination:

| Family | Before (4db1b66) | Change |
|---|---|---|
| Lane result into the search's 13-way result pick, freed-context count and room | 12.2 to 15.1 ns | result slots beside the port, freed count registered |
| Dispatch pick over the lanes' credit flags | 12.2 ns | flags registered beside the dispatcher |
| Store port stage to the bank EBR address | 12.2 to 12.9 ns | bank pick as hand-placed LUT4 and wide muxes, two levels |
| Lane request into the port stage | 11.2 to 12.3 ns | each bank's request formed beside the bank |
| Admission cap and epoch through the compare chains into the grant | 12.5 to 13.3 ns | grant decided a cycle ahead into flops |
| Reorder head through the parser's ready into the row FIFO's read | 12.1 to 15.2 ns | registered reorder room, parser ready a flop |
| Parser queue through core-empty into the configuration copy enables | 11.3 to 13.3 ns | registered idle flag and copy enables |
| Load start and injection settings into the scrubber and lanes | 11.4 to 12.3 ns | registered at the sdram unit and on entry to the search |

## Results

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Core endpoints over 11.111 ns |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 590 s | 4,348 s | 87.49 | 144.61 | 101.35 | 100.34 | 82.82 | 0 violations | 3 |
| 2 | 691 s | stopped | | | | | | | |
| 3 | 590 s | stopped | | | | | | | |
| 4 | 635 s | 4,832 s | 81.20 | 131.80 | 106.15 | 97.17 | 83.36 | 0 violations | 24 |

Seeds 2 and 3 were stopped after 78 minutes of routing with 75,000 to 99,000 arcs left, to free
the machine for the release run. Routing took longer than at 4db1b66 (2,130 to 3,107 s) on a
machine loaded with four other routes and the simulations.

On seed 1 the core clock's three endpoints over 11.111 ns are inside one lane: the lane's
finished-pick register through about twelve LUT levels and two 2.2 ns nets into its candidate
choice, 11.43 ns. Every inter-unit family above is under the period. On seed 4, 15 of its 24
endpoints over the period are the search's store-valid flag crossing 5.25 ns of die into the key
packer's invalid-job logic and eight LUT levels of field packing (12.32 ns); the rest are the same
lane loop (11.42 ns) and the write unit's slot (11.47 ns). The crossing check passes
every synchronized crossing of 1,872 inputs; its one failure is bound M of the key FIFO, whose write
clock is the core clock. The placement picture (`runs/2026-12-23-full-pnr-9-placement.png`,
`flow/placement_map.py`) is seed 1: lanes blue, store red, top table orange, search write and
dispatch purple, parser and reorder green, receiver cyan, transmitter teal, sdram brown, control
pink.

## What followed

The lane's pick-to-choice loop is the next path: it meets 120 MHz with the lane alone, so only its
depth matters in the full device. The store-valid flag, which changes only while the core is empty
at a switch, can reach the packer through a copy register beside it. The release run routes the tree with the busiest-bank gate and
the one-hot lane requests on four seeds.
