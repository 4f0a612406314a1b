# nextpnr pre-route script: the clock constraints of the placement run, given again to the routing run
#
# The routing run reads placed.json without packing, so the constraints that the packer derives
# from the PLL settings are gone and every internal clock would be timed at nextpnr's default. The
# placement log (PLACE_LOG) lists each constraint that the placement run used, derived ones rounded
# to 0.1 MHz, and the target of each clock's timing report to 0.01 MHz. Each net gets the highest
# of these that names it or the net before its global buffer, so that no target is eased by the
# rounding.

import os
import re

log = os.environ.get("PLACE_LOG")
if not log:
    raise SystemExit("route_clocks: PLACE_LOG is not set")

found = {}
for line in open(log):
    derived = re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
    port = re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line)
    target = re.search(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", line)
    if derived:
        net, frequency = derived.group(2), derived.group(1)
    elif port:
        net, frequency = port.group(1), port.group(2)
    elif target:
        net, frequency = target.group(1), target.group(2)
    else:
        continue
    found[net] = max(found.get(net, 0.0), float(frequency))
if not found:
    raise SystemExit(f"route_clocks: no clock constraint in {log}")

nets = set()
for name, net in ctx.nets:
    nets.add(str(name))

constraints = {}
for net, frequency in found.items():
    for name in (net, "$glbnet$" + net):
        if name in nets:
            constraints[name] = max(constraints.get(name, 0.0), frequency)
for name, frequency in sorted(constraints.items()):
    ctx.addClock(name, frequency)
print(f"route_clocks: {len(constraints)} clock constraints from {log}")

for clock in ("core_clk", "rx_clk", "tx_clk", "ctrl_clk", "sdram_clock"):
    if "$glbnet$" + clock not in constraints:
        raise SystemExit(f"route_clocks: no constraint for the global net of {clock} in {log}")
