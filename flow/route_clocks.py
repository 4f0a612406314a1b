# nextpnr pre-route script: the clock constraints of the placement run, given again to the routing run
#
# The routing run reads placed.json without packing, so the constraints that the packer derives
# from the PLL settings are gone and every internal clock would be timed at nextpnr's default. The
# placement log (PLACE_LOG) lists each constraint the placement run used; each is set again here on
# its net and on the global net that drives from it.

import os
import re

log = os.environ.get("PLACE_LOG")
if not log:
    raise SystemExit("route_clocks: PLACE_LOG is not set")
constraints = {}
for line in open(log):
    match = (re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
             or re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line))
    if match is None:
        continue
    if line.count("Derived"):
        frequency, net = match.group(1), match.group(2)
    else:
        net, frequency = match.group(1), match.group(2)
    constraints[net] = float(frequency)
if not constraints:
    raise SystemExit(f"route_clocks: no clock constraint in {log}")

nets = set()
for name, net in ctx.nets:
    nets.add(str(name))
applied = 0
for net, frequency in sorted(constraints.items()):
    for name in (net, "$glbnet$" + net):
        if name in nets:
            ctx.addClock(name, frequency)
            applied += 1
print(f"route_clocks: {applied} clock constraints from {len(constraints)} in {log}")
for clock in ("core_clk", "rx_clk", "tx_clk", "ctrl_clk", "sdram_clock"):
    if clock not in constraints:
        raise SystemExit(f"route_clocks: no constraint for {clock} in {log}")
