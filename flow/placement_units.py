# nextpnr pre-route script: where each unit's cells were placed
#
# Writes one line per unit to $PLACEMENT_UNITS (default placement_units.txt): the number of placed
# cells, the bounding box, and the box that holds the middle 80% of its cells in x and in y.

import os
import re

pattern = re.compile(r"core\.search\.(lanes\[\d+\]|store\.groups\[\d+\]|store\.banks\[\d+\]|store"
                     r"|top_table|write|scrub|fifo)")
units = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    match = pattern.match(name)
    if match:
        unit = "search." + match.group(1)
    elif name.startswith("core.") and name.count(".") >= 2:
        unit = "core." + name.split(".")[1]
    else:
        unit = name.split(".")[0] if "." in name else "top level"
    unit = re.sub(r"\[\d+\]$", "", unit) if unit.startswith("search.store.banks") else unit
    units.setdefault(unit, []).append((location.x, location.y))


def middle(values):
    values = sorted(values)
    return values[len(values) // 10], values[(len(values) * 9) // 10]


with open(os.environ.get("PLACEMENT_UNITS", "placement_units.txt"), "w") as report:
    report.write(f"{'unit':32} {'cells':>7}  {'x range':>9} {'y range':>9}  {'middle x':>9} {'middle y':>9}\n")
    for unit in sorted(units):
        points = units[unit]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        low_x, high_x = middle(xs)
        low_y, high_y = middle(ys)
        report.write(f"{unit:32} {len(points):7}  {min(xs):4}-{max(xs):<4} {min(ys):4}-{max(ys):<4}"
                     f"  {low_x:4}-{high_x:<4} {low_y:4}-{high_y:<4}\n")
print("placement by unit written")
