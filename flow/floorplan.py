# nextpnr pre-place script: fixed block RAMs for the banks and the lanes of the search path
#
# A bank word lies in four EBRs, one slice of 36 bits each, and the return muxes, the write word
# and the lanes' values are sliced the same way. EBR row k holds slice k of every bank and of
# every lane's values, so the 8:1 bus muxes, the buses, the lanes' 4:1 muxes and the write word
# of one slice stay within one row, and only the 137 bits of each lane's chosen word, its
# syndrome parts and compare results cross between rows. Along each row the 8 banks of a group
# sit side by side. FLOORPLAN_LAYOUT chooses where the lanes and the other memories go. The
# default, "sides", keeps the twelve lanes together between groups 1 and 2, leaves four free
# columns at each edge, and binds every other EBR beside the pins that it serves: the top table's
# two block levels (rows 0 and 1, FLOORPLAN_TABLE_ROWS) and the receiver's FIFOs on the left, the
# reorder buffer, the admission history and the replay RAM on the right. "edges" has the same
# columns with the table on the right, "right" moves the banks and lanes one column left to fit
# the table on the right too, "block" puts three lanes after each group, and "centre" splits the
# lanes in two halves in the middle.
#
# FLOORPLAN_STORE names the store's instance when the netlist is a unit out of context (empty for
# the store itself). The banks then go where they go in the whole design, and the memories that
# the unit does not contain are skipped.

import os
import re

GROUPS = 4
GROUP_BANKS = 8
LANES = 12
SLICES = 4

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        rows.setdefault(location.y, []).append((location.x, bel))

row_list = sorted(rows)
if len(row_list) != SLICES:
    raise SystemExit(f"floorplan: expected {SLICES} EBR rows, found {row_list}")


unit_store = os.environ.get("FLOORPLAN_STORE")
store = "core.search.store" if unit_store is None else unit_store
store_prefix = re.escape(store + ".") if store else ""


# out of context a unit may lack a whole set of memories, never part of one
def cells_matching(pattern, count, required=True):
    found = {}
    for name, cell in ctx.cells:
        match = re.fullmatch(pattern, name)
        if match and cell.type == "DP16KD":
            found[(int(match.group(1)), int(match.group(2)))] = cell
    if len(found) != count and (required or found):
        raise SystemExit(f"floorplan: found {len(found)} EBRs for {pattern}, expected {count}")
    return found


banks = cells_matching(store_prefix + r"banks\[(\d+)\]\.port\.bank\.memory\.0\.(\d+)",
                       GROUPS * GROUP_BANKS * SLICES)
lanes = cells_matching(r"core\.search\.lanes\[(\d+)\]\.lane\.values\.0\.(\d+)", LANES * SLICES,
                       required=unit_store is None)


def group_columns(group):
    return [(banks, group * GROUP_BANKS + bank) for bank in range(GROUP_BANKS)]


def lane_columns(first, count):
    return [(lanes, lane) for lane in range(first, first + count)]


style = os.environ.get("FLOORPLAN_LAYOUT", "sides")
layout = []
if style == "block":
    for group in range(GROUPS):
        layout += group_columns(group) + lane_columns(group * LANES // GROUPS, LANES // GROUPS) + [None] * 2
elif style in ("edges", "sides"):
    layout = [None] * 4 + group_columns(0) + group_columns(1) + lane_columns(0, LANES) \
        + group_columns(2) + group_columns(3) + [None] * 4
elif style == "right":
    layout = [None] * 3 + group_columns(0) + group_columns(1) + lane_columns(0, LANES) \
        + group_columns(2) + group_columns(3) + [None] * 5
elif style == "centre":
    half = LANES // 2
    layout = group_columns(0) + group_columns(1) + lane_columns(0, half) + [None] * 4 \
        + lane_columns(half, half) + group_columns(2) + group_columns(3) + [None] * 4
else:
    raise SystemExit(f"floorplan: unknown layout {style}")

placed = 0
for row, y in enumerate(row_list):
    columns = sorted(rows[y], key=lambda item: item[0])
    if len(columns) != len(layout):
        raise SystemExit(f"floorplan: row {y} has {len(columns)} EBRs, the layout {len(layout)}")
    for (x, bel), item in zip(columns, layout):
        if item is None or not item[0]:
            continue
        memories, index = item
        if not ctx.checkBelAvail(bel):
            raise SystemExit(f"floorplan: {bel} is taken")
        ctx.bindBel(bel, memories[(index, row)], STRENGTH_USER)
        placed += 1

# every other block RAM at the free edge columns, so that no memory of one unit is split between
# the two edges: (cell, row, column)
table_rows = [int(row) for row in os.environ.get("FLOORPLAN_TABLE_ROWS", "0,1").split(",")]
table = "core.search.top_table.levels[{}].level.slices[{}].block_copies.copies.0.0"
edge_memories = {"edges": []}
for index in range(4):
    edge_memories["edges"] += [
        (f"receiver.upload_fifo.single.memory.0.{index}", 0, index),
        (f"receiver.row_fifo.single.memory.0.{index}", 1, index),
        (f"core.reorder.records.0.{index}", 2, index),
        (table.format(3, index), table_rows[0], 48 + index),
        (table.format(4, index), table_rows[1], 48 + index),
    ]
edge_memories["edges"] += [
    ("core.reorder.records.0.4", 3, 0),
    ("core.reorder.results.0.0", 3, 1),
    ("core.reorder.results.0.1", 3, 2),
    ("core.admission_unit.history.0.0", 3, 3),
    ("transmitter.replay_ram.0.0", 1, 48),
    ("transmitter.replay_ram.0.1", 1, 49),
    ("memory.upload.buffer[0].ram", 1, 50),
    ("memory.upload.buffer[1].ram", 1, 51),
    ("control.counters.totals.0.0", 3, 48),
]
# "sides" puts each memory on the side of the pins it serves: the top table beside the parser and
# the receiver on the left, the reorder buffer and the admission history beside the packers and
# the transmitter's pins on the right, and the light upload FIFO in the crowded bottom rows
# the row FIFO takes the one of the upper three rows that the table leaves free
fifo_row = [row for row in (0, 1, 2) if row not in table_rows][0]
edge_memories["sides"] = []
for index in range(4):
    edge_memories["sides"] += [
        (table.format(3, index), table_rows[0], index),
        (f"receiver.row_fifo.single.memory.0.{index}", fifo_row, index),
        (table.format(4, index), table_rows[1], index),
        (f"receiver.upload_fifo.single.memory.0.{index}", 3, index),
        (f"core.reorder.records.0.{index}", 2, 48 + index),
    ]
edge_memories["sides"] += [
    ("memory.upload.buffer[0].ram", 0, 48),
    ("memory.upload.buffer[1].ram", 0, 49),
    ("control.counters.totals.0.0", 0, 50),
    ("transmitter.replay_ram.0.0", 1, 48),
    ("transmitter.replay_ram.0.1", 1, 49),
    ("core.reorder.records.0.4", 3, 48),
    ("core.reorder.results.0.0", 3, 49),
    ("core.reorder.results.0.1", 3, 50),
    ("core.admission_unit.history.0.0", 3, 51),
]
# "right" moves the banks and lanes one column to the left, so that the top table, the reorder
# buffer, the admission history and the replay RAM fit in five columns on the right, and only the
# receiver's FIFOs, the upload buffer and the counters stay on the left, beside the receiver and
# the parser
edge_memories["right"] = [
    ("receiver.upload_fifo.single.memory.0.0", 0, 0),
    ("receiver.upload_fifo.single.memory.0.1", 0, 1),
    ("receiver.upload_fifo.single.memory.0.2", 0, 2),
    ("receiver.upload_fifo.single.memory.0.3", 1, 0),
    ("receiver.row_fifo.single.memory.0.0", 1, 1),
    ("receiver.row_fifo.single.memory.0.1", 1, 2),
    ("receiver.row_fifo.single.memory.0.2", 2, 0),
    ("receiver.row_fifo.single.memory.0.3", 2, 1),
    ("memory.upload.buffer[0].ram", 2, 2),
    ("memory.upload.buffer[1].ram", 3, 0),
    ("control.counters.totals.0.0", 3, 1),
]
for index in range(4):
    edge_memories["right"] += [
        (table.format(3, index), table_rows[0], 47 + index),
        (table.format(4, index), table_rows[1], 47 + index),
    ]
other_rows = [row for row in range(4) if row not in table_rows]
edge_memories["right"] += [
    ("core.reorder.records.0.0", other_rows[0], 47),
    ("core.reorder.records.0.1", other_rows[0], 48),
    ("core.reorder.records.0.2", other_rows[0], 49),
    ("core.reorder.records.0.3", other_rows[0], 50),
    ("core.reorder.records.0.4", other_rows[1], 47),
    ("core.reorder.results.0.0", other_rows[1], 48),
    ("core.reorder.results.0.1", other_rows[1], 49),
    ("core.admission_unit.history.0.0", other_rows[1], 50),
    ("transmitter.replay_ram.0.0", other_rows[0], 51),
    ("transmitter.replay_ram.0.1", other_rows[1], 51),
]
by_name = {}
for name, cell in ctx.cells:
    by_name[str(name)] = cell
for name, row, column in edge_memories.get(style, []):
    cell = by_name.get(name)
    if cell is None and unit_store is not None:
        continue
    if cell is None or cell.type != "DP16KD":
        raise SystemExit(f"floorplan: no EBR {name}")
    x, bel = sorted(rows[row_list[row]], key=lambda item: item[0])[column]
    if layout[column] is not None or not ctx.checkBelAvail(bel):
        raise SystemExit(f"floorplan: {bel} is not free for {name}")
    ctx.bindBel(bel, cell, STRENGTH_USER)
    placed += 1

print(f"floorplan: {placed} EBRs bound, the banks and lanes by slice in rows {row_list}, layout {style}")


# the sdram units are kept in one box along the top edge, between their pins (x 4 to 107 at y 0)
# and the upload buffer (EBR row 0 at the right edge); left to the placer they spread over the
# whole die and their paths crossed it three times a cycle. FLOORPLAN_REGIONS=none leaves them free
# only the sdram units themselves: the crossings' other sides stay with their own domains
regions = {"memory": (("memory.controller", "memory.loader", "memory.upload", "memory.rst_",
                       "memory.reset_sync", "memory.empty_sync",
                       "memory.valid_sync"), 40, 1, 121, 21),
           "fanout": (None, 54, 32, 70, 48)}
chosen = os.environ.get("FLOORPLAN_REGIONS", "none" if unit_store is not None else "memory,fanout")
fabric = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# a flop that drives more than FANOUT_LOADS fabric loads (the search's reset copy, 5,176 loads)
# is kept in a box at its loads' centre. Left free it was placed from x 60 to x 118 over ten
# seeds, and router1 stalled on both placements that put it at the right edge.
FANOUT_LOADS = 2000
fanout_drivers = set()
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is not None and driver.type == "TRELLIS_FF" and len(net.users) > FANOUT_LOADS:
        fanout_drivers.add(str(driver.name))

for key in [] if chosen == "none" else chosen.split(","):
    if key not in regions:
        raise SystemExit(f"floorplan: unknown region {key}")
    prefix, x0, y0, x1, y1 = regions[key]
    ctx.createRectangularRegion(key, x0, y0, x1, y1)
    constrained = 0
    for name, cell in ctx.cells:
        member = str(name) in fanout_drivers if prefix is None else str(name).startswith(prefix)
        if member and cell.type in fabric:
            ctx.constrainCellToRegion(name, key)
            constrained += 1
    if constrained == 0:
        raise SystemExit(f"floorplan: no cell in region {key}")
    print(f"floorplan: {constrained} cells of region {key} in x {x0}-{x1}, y {y0}-{y1}")
