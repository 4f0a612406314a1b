# Whole design, fifth place and route: every EBR bound, the table spread, router2's alternate weights

Netlists from `sh flow/synth.sh`, placed by `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static` after `flow/floorplan.py`, and routed by router2 in a second nextpnr run from
`placed.json`, as in the fourth record. Several runs side by side. No run was let run to the end:
each was stopped once its overuse had stopped falling, so none has a routed timing report, a
bitstream or a placement picture kept from it; the build folder of these runs was lost with the
machine that ran them. The figures below are from the router logs as they were read during the
runs.

| Netlist | LUT4 | Flops | Logic cells after packing |
|---|---|---|---|
| b3039c4 | 54,392 | 38,755 | 68,116 (81%) |
| the top table of 8a9221f (19 stages, no injection chain) on the tree of b13f39d, before the SDRAM read change | 54,561 | 36,096 | not read |

## Cause

The fourth record left router2 at 19,115 overused wires at best, with the EBRs of the banks and
lanes bound by slice and every other EBR left to the placer. Read by unit, that placement split
the reorder buffer's records and the transmitter's replay RAM between the left and right edges of
the device, and put the top table's logic on the muxes of groups 0 and 1.

## Fixes

* Layout "edges" (`flow/floorplan.py`): four free EBR columns at each edge, the twelve lanes
  together between groups 1 and 2, and every other EBR bound before placement beside its own logic
  and pins (receiver FIFOs and reorder buffer on the left, the table's block levels, the replay
  RAM, the upload buffer and the counters on the right).
* router2's alternate weights (`--router2-alt-weights`), which gave the least overuse in the
  fourth record, on most runs.
* The table's two block levels first in EBR rows 1 and 2, then in rows 0 and 2, after the
  congestion map showed the table to be the new hot spot.
* The top table shortened from 27 to 19 stages (8a9221f), which takes out 2,000 flops and the
  137-bit injection chain through all five levels.

## Result

No run routed. Overused wires after router2 iterations:

| Run | Netlist | Layout | Seed | Options | Iterations 1 to 4 | Least | Last |
|---|---|---|---|---|---|---|---|
| edges-1 | b3039c4 | edges, table rows 1 and 2 | 1 | | 106,946 66,181 45,633 33,396 | 21,874 at 8 | 30,871 at 14 |
| edges-2 | b3039c4 | edges, table rows 1 and 2 | 2 | | 108,148 67,851 46,068 35,815 | 25,684 at 8 | 30,342 at 11 |
| edges-3alt | b3039c4 | edges, table rows 1 and 2 | 3 | alternate weights | 64,741 50,645 43,549 38,443 | 17,612 at 51 | 18,486 at 67 |
| centre-table-1 | b3039c4 | centre, table at the right edge | 1 | | 108,277 67,476 46,443 35,259 | 29,644 at 5 | stopped |
| edges-t0-2 | b3039c4 | edges, table rows 0 and 2 | 1 | alternate weights | 63,868 50,199 41,196 36,780 | 13,251 at 83 | 14,376 at 100, stopped |
| edges-t1-3 | b3039c4 | edges, table rows 1 and 3 | 1 | alternate weights | 63,967 50,551 42,670 37,535 | 16,975 at 50 | stopped |
| r5-1 | table of 8a9221f | edges, table rows 0 and 2 | 1 | alternate weights | | 14,130 at 34, still falling | stopped |
| r5-2 | table of 8a9221f | edges, table rows 0 and 2 | 2 | alternate weights | | 15,590 at 31 | stopped |
| r5-3 | table of 8a9221f | edges, table rows 0 and 2 | 3 | alternate weights | | 15,669 at 35 | stopped |
| r5-4 | table of 8a9221f | edges, table rows 0 and 2 | 4 | alternate weights | | 17,012 at 32 | stopped |

The r5 placements took 1,065 to 1,272 s. The least overuse fell from 19,115 (fourth record) to
13,251 with every EBR bound and the table spread over rows 0 and 2. After placement the core clock
was estimated at 42.2 to 48.1 MHz against 90.

At iteration 34 of r5-1 the router used 64% of the H02 wires, 61% of the V02 and about 51% of the
H06 and V06. Of the overused wires 4,785 were of the type that the heat map names NONE (the
tiles' local input wires), 3,307 V02 and 1,804 H06. The hot band lay at y 40 to 50 in the left
half of the device, over the muxes of groups 0 and 1, the lanes, the control unit, the packers and
the SDRAM controller.

With the table's block levels in rows 1 and 2, the table held 27.5 to 29% of the cells in the
hottest tiles, and 23 to 43% of its own cells were in them. With the levels in rows 0 and 2 its
share fell to about 10%, and to about 5% with the table of 19 stages. The largest nets by
congestion were the store's read words, the buses, the table levels, the bus selects, the bank
write word and the lanes' values.

A router1 run on a saved placement made from a run that had placed with router2 routed with
router2: `placed.json` carries `router=router2` in its settings, which override the command line.
`flow/pnr.sh` passes the same router to both runs.

The HeAP placer with a maximum density of 0.75 and 0.85 (`--placer-heap-beta`) reached a
wirelength estimate of 734,282 after its first refinement, against 620,000 to 640,000 for the
static placer, and was stopped before routing.

## Three lanes a port or four

A build with four lanes a port (three ports, 12 buses instead of 16) came to 52,017 LUT4 (the
store 10,373 instead of 11,965). The search-core testbench gave 0.915 lookups a cycle on uniform
keys against 0.916, with 25,878 replays against 15,411, and the store testbench's starvation
checks failed seven times (their bounds are those of three lanes a port). In the top-level
testbench `full_rate` passed (worst row 3.809 us) but `credits_rate` reached only 15.73M rows/s at
the 1.2 us turnaround, under 16M, so the change was not kept.

## Next run

* Router2's overuse plateaus at 13,000 to 15,000 whatever the seed. The largest single class is
  the tiles' local input wires, which points at placement density, so the next runs place with
  the HeAP placer at a lower maximum density and route it to the end, and compare a netlist
  synthesized with `-nowidelut`, whose cells the placer can spread more freely.
* Router1 on a placement made with router1 set, so that the settings do not override it.
