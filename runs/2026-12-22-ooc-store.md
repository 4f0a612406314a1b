# Search loop alone out of context: the registered port stage, and a bank stage per slice

The store alone routed at 69.80 and 71.11 MHz at 471799b (grade 8, `make ooc UNIT=search_store
FREQ=120`, router2), its limit a loop through the bus pointer, the port stage, the 32 bank
arbiters and back into the pointer in one cycle, 11.2 ns of it routing. The lane alone routed at
95.25 and 96.02 MHz with `-nowidelut`, its limit the oldest-ready choice of the issue stage.

## Change

The port stage's result is registered beside each bank, the bank arbiter drives the EBR's read
port directly from that register, its grant is registered beside the bank, and the lanes and the
bus pointers take that registered grant a cycle later. The lane's issue stage was split into a
choice stage and an issue stage, with a context in its decision cycle a candidate when its lookup
has a level left. The specification, section "Lanes and arbiter", describes the result, and the
pipeline model was brought to it first. A granted probe still takes 9 cycles, a lost one 5 instead
of 3, and a dispatch one cycle more.

| Unit | Tree | Seeds 1, 2 (MHz) | Limiting path |
|---|---|---|---|
| search_lane | 471799b | 95.25, 96.02 | compare piece to the finished pick |
| search_lane | 1219a8c | 127.21, 130.50 | ready candidates to the remaining size and the finished pick (7.9 ns) |
| search_store | 471799b | 69.80, 71.11 | bus pointer, port stage, arbiter, pointer |
| search_store | 42bfd9e | 91.14, 102.06 | registered request, arbiter, EBR address (8 to 9 ns routing) |
| search_store, EBRs bound as in the whole design | 4db1b66 | 91.68, 91.15 | arbiter grant to the EBR address of slice 0 or 3, 1.65 ns logic, 9.3 ns routing |

The floorplanned run binds the store's 128 EBRs exactly as the whole design does
(`PREPLACE=flow/ooc/store_floorplan.py`). Each bank's four EBRs lie in four EBR rows (y 22, 46, 70
and 82), so the bank stage's address must reach four rows in the cycle of the decision.

## A bank stage per slice, tried and not kept

Each slice of each bank was given its own copy of the registered request, row and arbiter, built
from flop cells so that synthesis keeps them apart, each driving only its slice's EBR (branch of
9982c65). Floorplanned, the store then routed at 101.71, 96.05, 98.68 and 101.70 MHz on seeds 1 to
4 (91.68 to 93.84 before), but grew from 11,914 to 15,663 LUT4 and from 3,264 to 4,272 flops, above
the requirements' line for the banks. The placer still put the copies near the central port stage
rather than beside their EBRs. With the copies bound beside their EBRs the trip to the four rows
moved into the port stage, and the store fell to 69.61 to 73.24 MHz. The copies were not merged.
What remains is one long route, from the port stage in the middle of the die to the four EBR rows,
that has to be paid in one of the two stages; giving it a cycle of its own adds a cycle to every
granted probe, nine to a lookup.
