# The transmitter's fifth pass in the whole design: seeds 1 to 3 meet every clock

`make pnr` (grade 8, seeds 1 to 4, router1) on a clean clone of 1e68881 with an empty build folder,
beside a route of seed 2 of 48bdfff, the units alone (runs/2026-12-24-ooc-all-5.md) and the
netlist runs. The RTL adds to 48bdfff (runs/2026-12-24-full-pnr-17.md) the transmitter's fifth pass
(runs/2026-12-24-ooc-linktx-5.md): the frame header loaded in every idle cycle, the distances
formed with and without the acknowledgement step, the status count restarted in the status frame,
the status compares on gray codes, and the sender's distance compares in flops. No other unit
changed. Placement took 910 to 996 s a seed.

| Seed | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossing check | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 94.93 | 142.17 | 100.87 | 94.41 | 86.79 | 0 | passes, 82 crossings | 7,488 s |
| 2 | 98.95 | 144.53 | 97.62 | 95.00 | 82.50 | 0 | passes, 82 crossings | 7,665 s |
| 3 | 98.73 | 153.02 | 106.86 | 99.57 | 82.22 | 0 | passes, 82 crossings | 5,580 s |
| 4 | not finished: about 199,000 arcs still open after 9,608 s of routing, and stopped | | | | | | | |

Seed 1 used 73,706 logic cells and 47,918 flops, 110 and 36 more than 48bdfff.

Placed cells by unit on seed 1, logic cells, flops, LUT RAM and EBRs together
(`flow/placement_map.py`):

| Unit | Cells |
|---|---|
| lanes | 43,918 |
| store banks and return buses | 15,221 |
| top table | 12,212 |
| search write, scrub and dispatch | 6,294 |
| parser, reorder buffer and packers | 17,320 |
| link receiver | 8,229 |
| link transmitter | 5,820 |
| sdram, loader and upload | 5,731 |
| control | 4,483 |
| clocks, resets and top level | 3,657 |

Core endpoints over 10.0 ns (`flow/endpoints.py`):

```
seed 1: 5, worst 10.53 ns from the store into a lane's lost flag, then 10.18 between lanes
seed 2: 1, 10.11 ns between lanes
seed 3: 2, worst 10.13 ns between lanes and 10.12 from the store into a lane; the busiest-bank count at 9.89
```

The transmit word clock, which reached 113.26 to 128.01 MHz in the whole design at 48bdfff, falls
to 94.41 to 99.57 MHz, while out of context it rose. On seeds 1 to 3 its critical path starts at
the synchronizer of the host's expected sequence number (`expected_sync`), placed beside the
receiver (x 15 to 47), and crosses the die in one net of 2.87 to 3.61 ns to the gray decode and the
subtraction of `card_ack` near the transmitter (x 90 to 109). The same family limited seeds 1 and
3 of 48bdfff with a shorter net (2.15 and 2.20 ns). The fifth pass added the gray compares of the
status decision as loads of the synchronized code. Out of context the receiver's value comes from a
wrapper register that the placer puts beside the unit, so the unit alone does not show this
distance. The clock keeps 10% to spare on seed 1, and a register stage after the synchronizer,
beside the transmitter, could take the net out of the decode.

Seed 4 had 306,873 arcs open after 1,776 s, 198,058 after 8,703 s and 199,168 after 9,608 s, when
it was stopped to land the results. Its placement's wire length (666,969) is that of the other
seeds (658,632 to 667,255), so the placer's total gives no warning of the stall, as on seed 2 of
48bdfff, which took 10,842 s. Where the router's overuse sat was not examined.

`make netlist-routed` passes `smoke` on the routed netlists of seeds 1 and 3, and `make
netlist-smoke` on the synthesized netlist.

The placement of seed 1 is `runs/2026-12-24-full-pnr-18-placement.png`.
