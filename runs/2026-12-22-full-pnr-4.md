# Whole design, fourth place and route: EBRs by slice, grade 8 and 7

Three netlists, each from `sh flow/synth.sh`, placed by `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --placer static` with no allow-fail or allow-unconstrained option, several runs side by
side. Routing with router2 as in the third record, and with router1 on a saved placement.

| Netlist | LUT4 | Logic cells after packing |
|---|---|---|
| 28388de | 54,914 | 68,228 (81%) |
| Tree between 7332985 and b3039c4: hand-mapped correction, slice-aligned pieces and syndrome parts, dictionary extent with the dispatch; its register copies had been merged by synthesis | 54,120 | 67,870 (81%) |
| b3039c4: the same with working register copies and the injection chain of the top table | 54,392 | 68,116 (81%) |

## Cause

The third record left router2 stopped at 35,000 to 40,000 overused wires with the banks bound by
group to the four quadrants. Its congestion maps, read by net, put the largest share on the bank
words on their way to the 8:1 bus muxes (8,300 of 80,000), the buses to the lanes (10,000), the
write word to all 128 bank EBRs (5,800) and the top table (6,900), besides the lanes' own nets. In
that floorplan each bank kept its four EBRs together, so every 8:1 mux gathered its eight inputs
from sixteen EBRs in two rows, and every lane took 548 bits from all four quadrants.

A bank word lies in four EBRs of 36 bits, and so do the lanes' values. With EBR row k holding slice
k of every bank and every lane (`flow/floorplan.py`, a4ade98), the muxes, buses and write bits of a
slice need only their own row, and only each lane's chosen word and its syndrome and compare
results cross between rows. The register copies that were meant to split the bus selects and the
write word had each been merged into one flop by synthesis, which a net count of the congestion
map showed (48 select nets for 16 buses of three bits); b3039c4 builds them from flop cells.

## Result

No run routed. The slice floorplan took the overuse after four iterations from 44,000 to 46,000
(third record) to 34,000 to 40,000, and the least overuse reached from 35,000 to 40,000 to 24,000
to 28,000 with the default weights and to 19,115 with the alternate weights. One grade-7 run of
b3039c4 (the grade-8 netlist and constraints, core at 90 MHz) behaved like grade 8. There is again
no routed timing, no path report and no bitstream, and every clock is recorded as missed.

Overused wires after router2 iterations:

| Run | Netlist | Layout | Seed | Options | Iterations 1 to 4 | Least | Last |
|---|---|---|---|---|---|---|---|
| rows-1 | 28388de | first slice layout | 1 | | 107,888 69,513 50,486 38,472 | 28,369 at 8 | rising |
| rows-2 | 28388de | first slice layout | 2 | | 107,305 69,701 49,632 38,877 | 28,954 at 7 | rising |
| i-block-1 | between | block | 1 | | 105,766 67,772 47,244 36,091 | 24,010 at 8 | 25,354 at 11 |
| i-centre-1 | between | centre | 1 | | 106,965 68,257 47,643 36,986 | 26,557 at 8 | 29,861 at 11 |
| i-centre-2 | between | centre | 2 | | 106,194 67,642 46,560 35,235 | 24,308 at 8 | 28,068 at 12 |
| i-centre-nt | between | centre | 1 | `--no-tmdriv` | 108,856 66,734 46,653 36,455 | 31,191 at 6 | 35,212 at 9 |
| i-block-nt | between | block | 1 | `--no-tmdriv` | 107,967 64,955 44,858 34,351 | 27,792 at 7 | 30,338 at 9 |
| i-centre-alt | between | centre | 1 | `--router2-alt-weights` | 63,880 52,275 44,506 39,509 | 19,115 at 49 | 19,527 at 75, stopped |
| j-block-1 | b3039c4 | block | 1 | | 105,417 67,565 47,855 36,304 | 27,221 at 8 | 27,450 at 9 |
| j-block-2 | b3039c4 | block | 2 | | 105,448 66,679 46,626 35,075 | 24,439 at 8 | 30,250 at 13 |
| j-centre-1 | b3039c4 | centre | 1 | | 105,434 65,835 45,173 33,913 | 24,437 at 7 | 29,895 at 11 |
| j-centre-2 | b3039c4 | centre | 2 | | 106,505 67,562 47,136 36,456 | 27,910 at 7 | stopped |
| j-centre-alt | b3039c4 | centre | 2 | `--router2-alt-weights` | 64,319 51,675 44,510 39,702 | 29,993 at 9 | stopped |
| j-spread-1 | b3039c4 | spread | 1 | | 108,311 69,299 48,595 38,237 | 28,444 at 8 | 29,230 at 9 |
| j-spread-2 | b3039c4 | spread | 2 | | 108,909 69,603 48,725 37,387 | 27,612 at 8 | 28,186 at 9 |
| j-block-alt | b3039c4 | block | 1 | `--router2-alt-weights` | 65,068 53,123 44,753 40,367 | 19,753 at 69 | 19,950 at 73, stopped |
| j-grade7 | b3039c4 | centre | 1 | `--speed 7` | 107,117 69,001 47,791 35,644 | 24,436 at 8 | 25,932 at 10, stopped |

The first slice layout ("rows") put each group's lanes between its first and last four banks, and
"spread" (tried from a copy of the script, not committed) put one lane of the port after banks 1,
4 and 7 of its group, to give each lane a wider strip; both routed worse than the committed
layouts, which keep a group's eight banks together. Without timing-driven placement
(`--no-tmdriv`) the placement was no shorter and routing worse. The final placement wirelength
estimates were 589,734 to 631,558 against 670,231 for a placement of the third record.

Region constraints that held each group's 8:1 muxes and each lane's 4:1 muxes of one slice in a box
around their EBRs (12,056 cells in 64 regions) stopped both placers: the static placer's strict
legaliser had not finished after 15 minutes, and the HeAP placer could not place a lane mux cell
after 10,001 attempts.

Router1 was run on two saved placements of b3039c4 (placed with `--no-route --write placed.json`,
then routed by a second nextpnr run with `--no-pack --no-place --router router1`). It routed far
further than in the third record, where 271,195 of its arcs were still open after 18 minutes, but
it stalled too, at 21,000 to 23,000 open arcs for the last 40 minutes of a two-hour run:

| Placement | Arcs | Open after 600 s | 1,200 s | 2,400 s | Least open | Then |
|---|---|---|---|---|---|---|
| j-centre-1 | 315,844 | 165,491 | 88,062 | 50,704 | 20,785 after 6,799 s | 30,859 at 3,600 s, 22,404 at 4,800 s, 23,094 at 6,000 s, 21,099 at 7,022 s, stopped |
| j-block-2 | 315,720 | 254,194 | 212,809 | | 212,809 after 1,074 s | no progress, 160 to 200 s a batch; stopped |

Router1 does not repeat itself on this design. The same centre placement (the same wirelength
estimate, 618,948) routed by router1 twice more, once in the run that placed it (`flow/pnr.sh` as
at a4ade98) and once by the two-run `flow/pnr.sh` of this record, kept 293,449 arcs open after
1,041 s and 302,518 after 479 s, where the first routing had 165,491 open after 600 s. The runs
differ from the first batch of 1,000 arcs on. Both were stopped.

## One lane alone

`make ooc-lane` at b3039c4 (one lane, out of context at 120 MHz, seeds 1 and 2): 100.04 and 103.42
MHz, from 90.53 and 93.32 at 28388de, with 1,945 LUT4, 119 CCU2C, 38 LUT RAMs, 4 EBRs and 1,246
flops. The worst path is still the issue stage: from the ready and age flags through the oldest
ready choice and its encode (6.5 ns), the LUT RAM read of the address (8.2 ns) and the choice
between the dispatch and decision copies into the bank register, 9.67 ns on seed 2.

```
Info: Max frequency for clock 'clk': 103.42 MHz (FAIL at 120.00 MHz)
Info:      logic  0.18  6.50 Source pick_LUT4_Z.F
Info:      logic  0.18  8.23 Source dispatch_addresses.0.3$DPRAM_COMB1.F
Info:      setup  0.00  9.67 Source issue_bank_TRELLIS_FF_Q_4.M
```

## Where the cells went

The saved placement of j-centre-1 (`placed.json`, read by unit) shows the groups' mux cells in
columns over their EBRs as intended (x 8 to 20, 24 to 35, 80 to 90, 95 to 105 for the middle 80%
of each group's cells), but every lane spread over about 35 by 60 tiles and overlapping its
neighbours, all 32 bank ports in one cluster at x 72 to 102, y 49 to 63, and the five table levels
at the left edge (x 2 to 47) beside groups 0 and 1, while the placer had put the table's EBRs in the
free middle columns. The worst congestion of the router2 runs sits there, at x 16 to 40 and y 40 to
56.

![placement of j-centre-1](2026-12-22-full-pnr-4-placement.png)

## Next run

* Compact units. Every lane spreads over about 35 by 60 tiles and overlaps five others; the bank
  ports sit in one cluster away from most of their EBRs; the top table lies on the groups' muxes.
  Region constraints stop both placers here, so the next attempt is anchors: more cells bound
  before placement (a lane's LUT RAMs beside its value EBRs, each bank port beside its column)
  and the other units' EBRs bound near their own logic and pins.
* Fewer logic cells. With the LUT RAM write cells the design holds about 84% of the LUT
  positions (68,116 logic cells and 1,730 positions taken by LUT RAM writes). The lanes' two
  copies of the address and search fields (one written at dispatch, one at each decision) take 24
  of each lane's 38 LUT RAMs; one copy with a held write would save 12 LUT RAMs, about 70
  positions, a lane.
* Timing follows routing. The estimates after placement, before routing, were 41.8 to 50.9 MHz
  for the core clock (90), 71.0 to 85.2 for rx (85.7), 45.6 to 65.1 for tx (85.7), 51.3 to 65.4
  for ctrl (50) and 58.1 to 66.2 for sdram (125) on the grade-8 runs of the two newer netlists,
  and 35.5, 67.7, 56.5, 50.7 and 44.6 MHz on the grade-7 run.
