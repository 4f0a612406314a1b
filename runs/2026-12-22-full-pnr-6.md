# Whole design, sixth place and route: first routed design

Netlists of the tree of 8a9221f from `sh flow/synth.sh`, with and without `-nowidelut`, placed by
`nextpnr-ecp5 --85k --package CABGA554 --speed 8` after `flow/floorplan.py`, then routed in a
second nextpnr run from `placed.json` (`flow/pnr.sh`). Runs side by side, seeds 1 and 2. No
allow-fail or allow-unconstrained option.

| Netlist | LUT4 | Logic cells after packing | Flops |
|---|---|---|---|
| 8a9221f | 54,595 | 68,333 (81%) | 36,009 |
| 8a9221f, `-nowidelut` | 53,641 | 67,387 (80%) | 36,009 |

## Cause

In the fifth record router2 stopped falling at 13,000 to 15,000 overused wires. The congestion
map of the first runs here put most of the overuse in the EBR rows and in the bottom third of the
device, where EBR rows 2 and 3 (y 70 and 82) are only 12 tiles apart and share 37 tile rows, while
rows 0 and 1 have 58. By net, the bank read words (2,663 of 19,950 congested wire uses at iteration
63 of r6-nw-2), the buses (1,823), the top table (955), the bus selects (722) and the lanes' syndrome
parts and values were the largest. The "edges" binding of the fifth record had put the reorder
buffer and the packers at the bottom left, away from the transmitter's pins on the right edge
(x 126, y 47 to 83), and the top table on the right, away from the parser.

## Fixes

* `-nowidelut`: without the wide-function muxes that synthesis infers, 946 fewer LUT4 and 946
  fewer logic cells, and the placer can spread the mux trees. The hand-mapped muxes of the search
  path keep their PFUMX and L6MUX21 cells.
* Layout "sides": every EBR beside the pins it serves, the top table and receiver FIFOs on the left
  and the reorder buffer, admission history and replay RAM on the right. With the table's block
  levels in rows 0 and 1 the table stays out of the bottom band.
* Router1 on saved placements. Its settings are rewritten in a copy of `placed.json`
  (`flow/set_router.py`), because nextpnr takes the router named there over the command line.
* The routing run had lost the clock constraints that the packer derives from the PLL settings, so
  the first routed design was timed at nextpnr's default of 12 MHz. `flow/route_clocks.py` sets
  them again from the placement log, and `PLACED_JSON=routed.json` timed the routed designs again
  without routing an arc.

## Result

Router1 routed two placements. Router2 routed none.

| Run | Netlist | Layout | Seed | Router | Result |
|---|---|---|---|---|---|
| r6-r1 | 8a9221f | edges, table rows 0 and 2 | 1 | router1 | routed, 313,130 arcs in 4,201 s (144,452 open at 600 s, 57,335 at 2,400 s, 18,408 at 3,600 s) |
| r8-nw-1-r1 | `-nowidelut` | sides, table rows 0 and 1 | 1 | router1 | routed, 302,657 arcs in 1,855 s |
| r8-nw-2-r1 | `-nowidelut` | sides, table rows 0 and 1 | 2 | router1 | 181,764 arcs open at 600 s, 142,608 at 2,092 s, 72,280 at 2,602 s, stopped |

Routed timing at grade 8 (timed again with the derived constraints):

| Clock | Target MHz | r6-r1 | r8-nw-1-r1 |
|---|---|---|---|
| core | 90.00 | 66.66 | 59.28 |
| rx word | 85.73 | 98.95 | 96.89 |
| tx word | 85.73 | 74.36 | 98.25 |
| ctrl | 50.00 | 57.95 | 69.76 |
| sdram | 125.00 | 65.38 | 56.90 |

```
ERROR: Max frequency for clock '$glbnet$sdram_clock': 56.90 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock    '$glbnet$core_clk': 59.28 MHz (FAIL at 90.00 MHz)
nextpnr routing: router1, 1855 s, exit 0
```

Router2, overused wires (alternate weights on every run):

| Run | Netlist | Layout | Seed | Placer | Iterations 1 to 4 | Least | Last |
|---|---|---|---|---|---|---|---|
| r6-1 | 8a9221f | edges, rows 0 and 2 | 1 | static | 61,697 48,405 39,173 33,387 | 12,748 at 57 | 13,085 at 58, stopped |
| r6-2 | 8a9221f | edges, rows 0 and 2 | 2 | static | 61,598 47,462 39,349 34,170 | 12,089 at 61 | 12,373 at 67, stopped |
| r6-nw-1 | `-nowidelut` | edges, rows 0 and 2 | 1 | static | 60,427 46,853 37,850 32,570 | 11,354 at 53 | 11,934 at 66, stopped |
| r6-nw-2 | `-nowidelut` | edges, rows 0 and 2 | 2 | static | 60,421 46,255 37,572 32,579 | 9,876 at 69 | 9,936 at 74, stopped |
| r6-heap | 8a9221f | edges, rows 0 and 2 | 1 | HeAP, beta 0.7 | 63,268 50,193 42,681 37,964 | 19,318 at 28 | 20,284 at 31, stopped |
| r6-nw-heap | `-nowidelut` | edges, rows 0 and 2 | 1 | HeAP, beta 0.7 | 61,835 48,192 40,869 36,315 | 16,388 at 37 | stopped |
| r7-2 | 8a9221f | sides, rows 0 and 2 | 2 | static | 60,593 46,896 37,996 33,236 | 9,454 at 83 | 10,221 at 92, stopped |
| r7-nw-1 | `-nowidelut` | sides, rows 0 and 2 | 1 | static | 59,033 44,210 35,592 30,302 | 8,954 at 55 | 9,088 at 92, stopped |
| r7-nw-2 | `-nowidelut` | sides, rows 0 and 2 | 2 | static | 58,379 44,651 36,559 31,367 | 8,372 at 96 | 8,746 at 100, stopped |
| r8-nw-1 | `-nowidelut` | sides, rows 0 and 1 | 1 | static | 59,522 45,242 36,449 31,451 | 4,798 at 158 | 5,180 at 214, stopped |
| r8-nw-2 | `-nowidelut` | sides, rows 0 and 1 | 2 | static | 59,179 45,681 36,670 31,721 | 5,232 at 188 | 5,534 at 203, stopped |
| r9-nw-1 | `-nowidelut` | right, rows 0 and 1 | 1 | static | 60,740 47,351 38,966 34,097 | 12,865 at 41 | 13,238 at 43, stopped |
| r9-nw-2 | `-nowidelut` | right, rows 0 and 1 | 2 | static | 60,870 47,809 39,420 34,151 | 14,566 at 32 | stopped |

The placements took 437 to 682 s. Their wirelength estimates were 588,000 to 594,000 for "edges",
573,000 to 585,000 for "sides" with the table in rows 0 and 2, 570,000 to 572,000 with it in rows
0 and 1, and 627,000 and 617,000 for the HeAP placer at a maximum density of 0.7, which spread the
cells but took more wire and routed worse. Moving the table to the right edge as well ("right")
routed worse than "sides".

## Top table and return path

Cells of r8-nw-1-r1 by unit, counted in its routed netlist (logic cells without carry or LUT RAM,
then carry cells, LUT RAM cells, flops and EBRs), and where the placer put them (x and y range of
the middle 80% of each unit's cells, from `placement_units.txt`):

| Unit | Logic | Carry | LUT RAM | Flops | EBR | Middle 80% at x, y |
|---|---|---|---|---|---|---|
| Top table | 3,553 | 858 | 420 | 5,664 | 8 | 4 to 28, 11 to 47 |
| Return muxes, four groups | 8,768 | 0 | 0 | 2,192 | 0 | one column each: 18 to 30, 33 to 42, 81 to 89, 93 to 104; y 17 to 84 |
| Bank ports and arbiters | 1,605 | 180 | 0 | 499 | 128 | 38 to 108, 4 to 15 |
| Port stage and selects | 1,323 | 0 | 0 | 552 | 0 | 41 to 81, 5 to 68 |
| Lanes, twelve | 22,104 | 3,174 | 1,824 | 11,537 | 48 | lane 0 at 12 to 48, 4 to 67 |

## What limits each clock

Every critical path is mostly routing: 10.0 of 16.9 ns on the core clock, 16.5 of 17.6 ns on the
sdram clock (r8-nw-1-r1).

* Core: from the row FIFO's EBR output (no output register) through the parser into the credit
  hold (16.87 ns), and on r6-r1 from the reorder head through the parser's start into the event
  counters, with 5.1 ns on the `event_row` net across the device.
* sdram: the loader's switch hold drives the upload buffer's enable over three nets of 5.1 to
  5.5 ns; on r6-r1 the sdram reset, 6.1 ns on `rst_sdram` alone.
* tx (r6-r1): from the lock synchronizer through frame forming into go-back-N, 4.3 ns on one net.

Registers on these long nets (the FIFO's EBR output register, the event strobes, a copy of the
reset and of the switch hold near their loads) are the next timing fixes. They are not made here.

## Clock crossings

The crossing check ran on the routed designs for the first time. With the rules written for the
pin-check design it reported 1,429 problems on r6-r1. Read against the RTL, 714 of them were FIFO
reads and handshake copies under other names, and the check now recognizes FIFOs and handshakes
by their own pointer or request and acknowledge synchronizers. On r8-nw-1-r1 it reports 717
problems: 715 inputs of three crossings built by hand (the configuration copy, the counter query
and the loader's credit hold), safe by reasoning but not by the check, and bound M of the key FIFO
and the loader FIFO, which cannot hold while the core and sdram clocks miss their targets.

The same reading found two faults, fixed after these runs: the FIFOs' commit pointer moved by a
whole frame in one gray-coded jump, and a counter read after a timed-out one could take a stale
value while the core changed it.

## `make pnr` at 471799b

After the fixes of the crossing reading (the FIFO commit pointer through a handshake, and the
link and control faults it uncovered), `make pnr SEEDS="1 2 3"` ran on a clean build folder with
the committed defaults, and routed all three seeds: synthesis with `-nowidelut` (53,679 LUT4), layout "sides" with the table in
rows 0 and 1, router1. Packing gave 67,417 logic cells (80.6%) and 36,002 flops.

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) |
|---|---|---|---|---|---|---|---|
| 1 | 654 s | routed, 2,865 s | 59.15 | 60.36 | 94.26 | 101.94 | 68.26 |
| 2 | 576 s | routed, 4,224 s | 59.02 | 54.69 | 89.69 | 99.40 | 67.37 |
| 3 | 624 s | routed, 2,229 s | 58.84 | 53.85 | 93.62 | 102.60 | 66.64 |

```
ERROR: Max frequency for clock '$glbnet$sdram_clock': 60.36 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock    '$glbnet$core_clk': 59.15 MHz (FAIL at 90.00 MHz)
nextpnr routing: router1, 2865 s, exit 1
check_crossings: 717 problems
```

The crossing check gives the same 717 problems as on r8-nw-1-r1: the three FIFOs with commit now
pass through their handshakes (worst 0.76 ns), and the problems are the three hand-built crossings
and bound M of the key and loader FIFOs. The worst core path is again the row FIFO's EBR read
into the parser and the credit hold (16.91 ns, 10.34 ns of it routing); the worst sdram path runs
from the synchronized core-empty flag over three nets of 4.8 to 5.0 ns into the upload buffer's
enable (16.57 ns).

One grade-7 run (`GRADE=7`, seed 1, the `-nowidelut` netlist of 8a9221f, the same pins, rates and
targets) routed in 6,069 s: core 48.05 MHz, sdram 52.79, rx 77.60 and tx 84.56 missed, ctrl 61.46
met, with 720 crossing problems (the 715 of the hand-built crossings and bound M of the FIFOs whose
write clocks miss).

![placement of make pnr, seed 1, at 471799b](2026-12-22-full-pnr-6-placement.png)

## Next run

* Timing: register the long nets named above (the row FIFO's EBR output, the event strobes, the
  upload enable, copies of the resets and holds near their loads), then time each unit alone
  again.
* Crossings: rebuild the configuration copy, the counter query and the credit hold from the
  four synchronizers, so that the check can see them.
