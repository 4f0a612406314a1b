"""Register-to-register timing of one clock from a routed design, endpoint by endpoint.

nextpnr reports only the worst path of each clock. This pass times every endpoint of a clock from
the routed netlist and the routed arc delays (flow/dump_arcs.py) with nextpnr-ecp5's own cell
delays, checks that its worst path equals nextpnr's critical path for that clock, and lists the
endpoints over the clock period grouped by the units that their paths start and end in.
usage: endpoints.py ROUTED_JSON ARCS_JSON REPORT_JSON CLOCK_NET [LIMIT_NS]
"""

import collections
import json
import re
import sys
import threading

# grade 8 cell delays, as nextpnr-ecp5 0.11.1 gives them in its critical path reports
CLOCK_TO_Q = 0.395
LUT = 0.18
TO_CARRY = 0.355
CARRY = 0.056
CARRY_TO_SUM = 0.328
EBR_CLOCK_TO_DATA = 4.26
EBR_OUTREG_CLOCK_TO_DATA = 0.72
EBR_SETUP = 0.2
IO_SETUP = 0.10
RAM_SETUP = 0.2
FLOP_SETUP = {"DI": 0.0, "M": 0.0, "CE": 0.0, "LSR": 0.287}

routed_file, arcs_file, report_file, clock = sys.argv[1:5]
report = json.load(open(report_file))
if clock not in report["fmax"]:
    sys.exit(f"endpoints: no clock {clock} in {report_file}")
period = 1000.0 / report["fmax"][clock]["constraint"]
limit = float(sys.argv[5]) if len(sys.argv) > 5 else period
nextpnr_worst = None
for path in report["critical_paths"]:
    if path["from"] == f"posedge {clock}" and path["to"] == f"posedge {clock}":
        nextpnr_worst = sum(step["delay"] for step in path["path"])
if nextpnr_worst is None:
    sys.exit(f"endpoints: no critical path of {clock} in {report_file}")

module = list(json.load(open(routed_file))["modules"].values())[0]
cells = module["cells"]
arc_delay = {(arc[3], arc[4]): arc[5] for arc in json.load(open(arcs_file))}

driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)
clock_bits = {bit for name, net in module["netnames"].items() if name == clock
              for bit in net["bits"] if isinstance(bit, int)}


def clocked(cell, port):
    bits = cell["connections"].get(port)
    return bool(bits) and bits[0] in clock_bits


def source_of(cell_name, port):
    bits = cells[cell_name]["connections"].get(port)
    if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
        return None
    return driver[bits[0]]


# arrival at every output, with the input that set it
arrival = {}
through = {}


def output_arrival(cell_name, port):
    key = (cell_name, port)
    if key in arrival:
        return arrival[key]
    arrival[key] = None
    cell = cells[cell_name]
    kind = cell["type"]
    through[key] = None
    if kind == "TRELLIS_FF":
        arrival[key] = CLOCK_TO_Q if clocked(cell, "CLK") else None
    elif kind == "DP16KD":
        side = "B" if port.startswith("DOB") else "A"
        delay = EBR_OUTREG_CLOCK_TO_DATA if cell["parameters"].get("REGMODE_" + side) == "OUTREG" else EBR_CLOCK_TO_DATA
        arrival[key] = delay if clocked(cell, "CLK" + side) else None
    elif kind == "TRELLIS_COMB":
        best = None
        for p, direction in cell["port_directions"].items():
            if direction != "input" or p in ("WCK", "WRE", "WD") or p.startswith("WAD"):
                continue
            value = input_arrival(cell_name, p)
            if value is None:
                continue
            if port == "FCO":
                value += CARRY if p == "FCI" else TO_CARRY
            else:
                value += CARRY_TO_SUM if p == "FCI" else LUT
            if best is None or value > best:
                best, through[key] = value, p
        arrival[key] = best
    return arrival[key]


def input_arrival(cell_name, port):
    source = source_of(cell_name, port)
    if source is None:
        return None
    value = output_arrival(*source)
    return None if value is None else value + arc_delay.get((cell_name, port), 0.0)


def path_of(cell_name, port):
    steps = []
    current = (cell_name, port)
    while True:
        source = source_of(*current)
        steps.append((source[0], source[1], current[0], current[1], arc_delay.get(current, 0.0)))
        previous = through.get(source)
        if previous is None:
            return steps[::-1]
        current = (source[0], previous)


def unit(name):
    match = re.match(r"core\.search\.(lanes\[\d+\]|store\.groups\[\d+\]|store\.banks\[\d+\]|store|top_table|"
                     r"write|scrub|fifo)", name)
    if match:
        return "search." + re.sub(r"\[\d+\]", "[]", match.group(1))
    if name.startswith("core.") and name.count(".") >= 2:
        return "core." + name.split(".")[1]
    return name.split(".")[0] if "." in name else "top level"


status = 0


def report():
    global status
    endpoints = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF" and clocked(cell, "CLK"):
            checks = list(FLOP_SETUP.items())
        elif kind == "DP16KD":
            checks = [(p, EBR_SETUP) for p, d in cell["port_directions"].items()
                      if d == "input" and not p.startswith("CLK")
                      and clocked(cell, "CLKB" if re.match(r"(AD|CE|OCE|WE|CS|RST|DI)B", p) else "CLKA")]
        elif kind in ("IOLOGIC", "SIOLOGIC") and clocked(cell, "CLK"):
            checks = [(p, IO_SETUP) for p, d in cell["port_directions"].items()
                      if d == "input" and p.startswith("TXDATA") and cell["connections"].get(p)]
        elif kind == "TRELLIS_RAMW" and clocked(cell, "WCK"):
            checks = [(p, RAM_SETUP) for p, d in cell["port_directions"].items() if d == "input" and p != "WCK"]
        else:
            continue
        for port, setup in checks:
            value = input_arrival(name, port)
            if value is not None:
                endpoints.append((value + setup, name, port))
    endpoints.sort(reverse=True)

    worst = endpoints[0][0] if endpoints else 0.0
    print(f"clock {clock}: {len(endpoints)} endpoints, worst arrival {worst:.2f} ns, nextpnr's critical path "
          f"{nextpnr_worst:.2f} ns, period {period:.3f} ns")
    if abs(worst - nextpnr_worst) > 0.05:
        print("endpoints: the worst arrival differs from nextpnr's critical path, so the cell delays or "
              "the netlist reading do not match this run", file=sys.stderr)
        status = 1
        return

    over = [endpoint for endpoint in endpoints if endpoint[0] > limit]
    print(f"{len(over)} endpoints over {limit:.3f} ns")
    groups = collections.defaultdict(list)
    for value, name, port in over:
        groups[(unit(path_of(name, port)[0][0]), unit(name))].append((value, name, port))
    print()
    print(f"{'endpoints':>9}  {'worst ns':>8}  from -> to")
    for (start, end), members in sorted(groups.items(), key=lambda item: -item[1][0][0]):
        print(f"{len(members):9d}  {members[0][0]:8.2f}  {start} -> {end}")
    for (start, end), members in sorted(groups.items(), key=lambda item: -item[1][0][0]):
        value, name, port = members[0]
        print(f"\n{start} -> {end}: worst {value:.2f} ns at {name}.{port}")
        for source, source_port, sink, sink_port, delay in path_of(name, port):
            print(f"  {delay:5.2f}  {source}.{source_port} -> {sink}.{sink_port}")


# arrival times recurse along paths of a few hundred cells
sys.setrecursionlimit(1000000)
threading.stack_size(1 << 29)
worker = threading.Thread(target=report)
worker.start()
worker.join()
sys.exit(status)
