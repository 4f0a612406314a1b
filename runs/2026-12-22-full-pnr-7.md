# Whole design, seventh place and route: long nets registered, stopped while routing

`make pnr SEEDS="1 2 3 4"` at 852170f, grade 8, after the first round of timing fixes outside the
search loop: the row FIFO read through two register stages, the counter events registered in the
core and again beside the counters, a reset copy per core unit, the receiver's frame outcomes and
the transmitter's slot words registered, and in the sdram domain the upload port registered on both
sides, the switch hold and core flags registered at their loads and the controller's decisions
taken from flops (runs/2026-12-22-ooc-units.md, runs/2026-12-22-ooc-sdram.md). The search loop was
still that of 471799b.

## Result

The four placements took about 20 minutes. Router1 was stopped after about 1,850 s on every seed,
with 50,877 to 72,287 arcs still to route, because the search loop change and the transmit status
pacing had landed by then and a run of the newer tree was started in its place. The
machine's load was 43 to 51 from other jobs over the routing, so the router ran at about a third of
its usual speed. No figure below is a routed figure.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Arcs left when stopped |
|---|---|---|---|---|---|---|
| 1 | 51.51 | 70.75 | 65.30 | 86.90 | 53.18 | 60,691 |
| 2 | 50.42 | 79.85 | 64.01 | 73.78 | 54.56 | 72,287 |
| 3 | 49.66 | 72.33 | 73.35 | 72.79 | 56.00 | 62,299 |
| 4 | 47.00 | 82.30 | 67.21 | 73.45 | 54.92 | 50,877 |

Figures in MHz are the placer's estimates after placement, which ran 6 to 13 MHz below the routed
figures on the core clock in the sixth record. The one-seed routes made while the fixes were built
give the routed effect: at be41ca0 seed 1, core 63.74 MHz (59.15 at 471799b), rx 103.11, tx 104.06;
at ce48b63 seed 1, sdram 92.85 MHz (60.36 at 471799b), ctrl 66.70 and core 58.33.

## Placement

`runs/2026-12-22-full-pnr-7-placement.png` shows seed 1 in unit colours (`flow/placement_map.py`):
lanes blue, store banks and return buses red, top table orange, search write, scrub and dispatch
purple, parser, reorder buffer and packers green, link receiver cyan, link transmitter teal, sdram
brown, control pink, clocks and top level grey. The twelve lanes, about 40,000 cells, fill every
part of the die that the other units leave. Most of the sdram domain sits along the top edge, but
part of it is still at the bottom left beside the receiver's upload FIFO, since this tree had no
placement region for it (the region came in at 150f8f3).

## What followed

The tree of b55872c (search loop with the registered port stage and the lane choice a cycle ahead,
the sdram region, the status pacing and the paced admission rule) was placed and routed next, on
the same four seeds.
