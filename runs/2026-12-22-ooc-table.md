# Top table out of context

## Top table at 120 MHz, grade 8

The top table (`search_table`) was timed alone at grade 8 against 120 MHz, a third above the
90 MHz core clock, on seeds 1 to 4. The table keeps its 19 stages and one lookup a cycle.

```
make ooc UNIT=search_table FREQ=120 SEEDS="1 2 3 4"
```

The placements were read from runs of the same netlists with `--write` added to the
`flow/ooc_unit.sh` command line, and the cell positions grouped by register and level.

### Cause

At e2eab19 the logic of each stage was not short. The 0.18 ns that nextpnr counts per LUT hides
the hop to the next LUT, which costs 0.3 to 0.8 ns inside a group and 1.5 to 2.9 ns between
groups. Two stages held almost all the depth, and the correction stage between them held two LUT
levels.

| Stage | Logic at e2eab19 | LUT levels |
|---|---|---|
| Read and syndrome | injection select (`inject_level` compare) and address mux in front of the LUT RAM, then the syndrome tree | 9 |
| Correction | nibble decode and one LUT a bit | 2 |
| Compare and decision | eight 16-bit compares of the registered corrected word, the ordering of the pieces, the decision of every field | 11 |

The two reported paths show the hops between groups. On seed 1 (`levels[1].out_stage` into
`levels[2].check`, 2.02 ns logic and 8.26 ns routing) the injection select sits beside the source
register and the address mux 34 columns away, 1.96 ns from (80,67) to (46,69), and the LUT RAM
another 1.54 ns on at (42,71). On seed 2 (`levels[4].fix_stage` into `levels[4].out_stage`, 2.02 ns
logic and 9.12 ns routing) the decision goes from (31,25) to (45,3) in 2.02 ns and on to (89,4) in
2.81 ns.

The placement puts the lookup fields that the probe arithmetic uses (position, probe, size,
height, path) of all five levels into one group, and the words of each level (copies, syndrome,
corrector, compare) further along the die level by level. In the seed 1 placement of 669d9bf the
probe adders and decisions of every level lie at x 4 to 24, y 54 to 72, while the compare
registers are centred at x 23 for level 0 and x 61 for level 4. Every level's decision therefore
crosses from its compare to its fields once, and the crossing grows with the level. At e2eab19 the
pass-through registers of one stage also spread over 60 columns (level 3 `check_stage` at x 36
to 95).

Fanout was the second cause. The parity bit of the syndrome drove all 128 correction LUTs (4.57 ns
on that net in seed 4 of the sliced tree before 089af20), and the read address drove the 35 LUT RAM
cells of a level from the one `dict` and `path` registers of the stage.

### Fixes

| Change | Stage affected | Commit |
|---|---|---|
| The 16-bit compares move into the correction stage and only the piece results (16 flops) are registered, in place of the 128-bit corrected word | correction gains the compare, decision keeps the ordering and the fields | fddc4fe |
| The next level's read index (injection slot or path) is registered in the level before | read loses the injection select and the address mux | fddc4fe |
| Copies are held in four slices of 35 bits, each read through its own copy of the 6-bit address, with a fifth copy for the marks (`search_copies`, so that synthesis keeps them apart). Level 0 gets its copies from the entry stage | read | 089af20 |
| The corrector is given a parity of one and, for a word without a parity error, the high syndrome nibble F, which no data bit has. The event flags use the unchanged syndrome | correction | 089af20 |
| The decision's conditions (open and comparing, passing beyond the size, ending, failing, injection at the next level, corrected event) and probe + 1 are registered with the compare | decision | 669d9bf |
| The new path bit goes to the next level's address copies straight from the compare | decision | 669d9bf |
| The order compare is written as `fixed < value`. Written as `value > fixed`, Yosys 0.69 builds each result from the carry chain and the 16-bit equality tree, so the equality's LUT levels lie on the order's path | correction | 669d9bf |
| The order compare uses four 32-bit carry chains (1.24 ns from the chain's input to its sum in seed 3 of 23b4eae), equality stays in eight 16-bit pieces | correction and decision | 23b4eae |

No stage was added. The unit went from 3,660 to 3,682 LUT4, 5,718 to 5,335 flops and 431 to 425
CCU2C, with 105 TRELLIS_DPR16X4 and 8 DP16KD as before. Behaviour is unchanged for every lookup.
The next level's address differs from the old one only for a lookup that ends at this level, and
the next level does not use that read. A copy read for injection never travels with a valid
lookup, because the core grants no lookup in the cycle of a table read.

### Figures

Achieved MHz against 120 for each seed, and the limiting path (L is the level). Trees that were not
committed are named by the change they tried.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Limiting paths |
|---|---|---|---|---|---|
| e2eab19 | 97.29 | 89.82 | 95.58 | 102.99 | 1: L1 out into L2 check (read). 2: L4 fix into L4 out. 3: L2 fixed into L2 out. 4: L3 fix into L3 out |
| fddc4fe | 112.11 | 125.03 | 112.75 | 120.29 | 1, 3: L4 piece_greater into L4 out. 2: L1 check into piece_greater. 4: L1 out into L2 check |
| slices, 32-bit pieces with `>` (not committed) | 101.81 | 113.90 | 109.47 | 109.16 | 1, 2, 4: check into piece_greater. 3: L3 word into L3 check |
| slices, 16-bit pieces (not committed) | 116.56 | 114.88 | 115.34 | 108.90 | all: check into piece_greater, on seed 4 through the parity net |
| 089af20 | 109.06 | 114.90 | 118.95 | 127.99 | 1: L2 piece_greater into the address copies. 2, 3: piece_greater into out. 4: L1 flip into piece_greater |
| decision flags, `>` (not committed) | 123.49 | 118.48 | 116.58 | 118.06 | 1, 2, 3: flip into piece_greater. 4: L2 piece_equal into L2 out |
| 669d9bf | 118.40 | 123.17 | 120.29 | 133.71 | 1: L4 piece_equal into L4 out. 3: L3 the same. 2, 4: L1 address copy into L2 flip (read) |
| kept nets for the outcome (dropped) | 122.32 | 113.07 | 112.61 | 116.77 | 1: L1 address copy into L2 flip. 2, 3, 4: piece into out |
| 32-bit equality as well (dropped) | 108.90 | 116.10 | 113.28 | 116.27 | all: flip into piece_equal |
| compare registered twice (dropped) | 125.19 | 118.51 | 107.25 | 131.22 | 1, 3, 4: flip into the compare copies. 2: compare copy into L2 out |
| 23b4eae | 129.27 | 129.50 | 115.22 | 122.82 | 1, 3: flip into piece_greater. 2: flip into piece_equal. 4: L1 address copy into L2 flip |
| c888aac | 131.16 | 118.84 | 118.81 | 121.51 | 1: L4 piece_equal into L4 out. 2, 4: L0 address copy into L1 flip (read). 3: L3 flip into piece_greater |

c888aac changes only how the compare loops are written, and Yosys maps it to 3,682 LUT4 against
3,688 at 23b4eae. Seeds 1 and 2 moved by +1.9 and -10.7 MHz, which is the spread to expect from a
change of the netlist that does not change its logic.

At c888aac seeds 1 and 4 meet 120 MHz and seeds 2 and 3 reach 118.8, so the target is not met on
every seed. The worst path of each seed now has 1.5 to 2.5 ns of logic and 6.0 to 6.9 ns of routing
and lies in any of the three stages (read, correction and decision). The stages are balanced, and
a further gain needs a shorter crossing between the lookup fields and the words of a level.

```
seed 2  levels[0].address_copies -> levels[1].flip   1.48 ns logic, 6.94 ns routing
seed 3  levels[3].flip -> levels[3].piece_greater    2.46 ns logic, 5.96 ns routing
```

### What failed

Each of these was run on seeds 1 to 4 and then dropped.

* The compare in 32-bit pieces for both order and equality, written as `value > fixed`, together
  with the sliced copies. Three seeds failed from the syndrome register into the compare (101.81,
  113.90, 109.16 MHz), and 16-bit pieces were restored.
* Equality in 32-bit pieces alongside the 32-bit order. Every seed failed in the correction
  stage, from the syndrome into the 32-bit equality with 1.65 to 2.02 ns of logic (108.90 to
  116.27 MHz).
* The compare outcome kept as three nets (`keep` on take-probe, take-above and shift), to limit
  the LUTs after the crossing. Three seeds became worse (113.07, 112.61, 116.77), and the crossing
  split into two long hops (2.39 and 1.99 ns).
* The compare registered twice, one copy for the stage fields and one for the next level's address.
  The crossing moved into the correction stage, and seed 3 dropped to 107.25.

### Checks

`make tb-search` passes with its `table` test, and so does `make tb-search-cells`. The planted
faults of `make -C tb/search planted` are all caught, among them the level that never ends a lookup
on equal (`FAILED uniform with 107 errors`) and the marks cleared by a core reset. The top-level
testbench at c888aac (`sh tb/top/run.sh smoke full_rate` with `TOP_BUILD=build/top`) gives:

```
PASS smoke (0 failed checks)
full rate: 17.11M rows/s over 35944 rows (2100.2 us)
full rate: worst latency 3.777 us at row 18227 over 36000 rows, 0 over 4.0 us
PASS full_rate (0 failed checks)
```

Not checked: the whole design was not placed and routed with this table, so the effect of the
table's own placement beside the rest of the core (its EBR levels at rows 0 and 1 on the left edge)
is not known. The ooc figures do not cover grade 7.
