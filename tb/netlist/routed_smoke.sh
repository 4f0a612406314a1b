#!/bin/sh
# tb/netlist/routed_smoke.sh [--plant] ROUTED_JSON, or ROUTED=FILE in the environment
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/netlist_routed
JOBS=${JOBS:-4}

plant=0
if [ "${1:-}" = --plant ]; then
  plant=1
  shift
fi
routed=${1:-${ROUTED:-}}
[ -n "$routed" ] || { echo "FAIL routed smoke: no routed netlist, give ROUTED=path/to/routed.json"; exit 2; }
[ -f "$routed" ] || { echo "FAIL routed smoke: $routed not found"; exit 2; }
routed=$(cd "$(dirname "$routed")" && pwd)/$(basename "$routed")
cd "$ROOT" || exit 2

# a planted fault reads the LUT inputs of every logic cell in reverse order
if [ $plant = 1 ]; then
  BUILD=$BUILD/planted
fi
mkdir -p "$BUILD"

# Top ports and probe names restored, and the slice half of each wide mux recorded. nextpnr writes
# no top-level ports, so that each port is rebuilt from the pad net of its TRELLIS_IO, which the
# packer names after the port bit. It keeps one name a net, so that a probe of tb_top can lose its
# name, and the probe is then found at the cell that drives it.
python3 - "$routed" "$BUILD/routed_ports.json" "$BUILD/cells.txt" <<'EOF' || exit 2
import collections, json, re, sys

design = json.load(open(sys.argv[1]))
if len(design["modules"]) != 1:
    sys.exit("FAIL routed smoke: the routed netlist must hold exactly one module")
module = next(iter(design["modules"].values()))
cells, netnames = module["cells"], module["netnames"]
failures = []

# ports from the pads
directions = {"INPUT": "input", "OUTPUT": "output", "BIDIR": "inout"}
names = collections.defaultdict(list)
for net, value in netnames.items():
    if len(value["bits"]) == 1 and "$" not in net:
        names[value["bits"][0]].append(net)
bits = collections.defaultdict(dict)
kind = {}
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_IO":
        continue
    pad = cell["connections"].get("B", [None])
    port = names.get(pad[0], [])
    if not port:
        failures.append(f"pad {name} has no port net")
        continue
    match = re.fullmatch(r"(.+)\[(\d+)\]", port[0])
    base, index = (match[1], int(match[2])) if match else (port[0], 0)
    bits[base][index] = pad[0]
    kind[base] = directions[cell["parameters"].get("DIR", "INPUT")]
ports = {}
for base, found in bits.items():
    if sorted(found) != list(range(len(found))):
        failures.append(f"port {base} has bits {sorted(found)}")
    ports[base] = {"direction": kind[base], "bits": [found[i] for i in sorted(found)]}
module["ports"] = ports

# probes of tb_top that routing renamed
drivers = {
    "rst_rx": ("clocks.rx_reset.held_TRELLIS_FF_Q", "Q"),
    "rst_tx": ("clocks.tx_reset.held_TRELLIS_FF_Q", "Q"),
    "rst_core": ("clocks.core_reset.held_TRELLIS_FF_Q", "Q"),
    "rst_sdram": ("clocks.sdram_reset.held_TRELLIS_FF_Q", "Q"),
    "rst_ctrl": ("clocks.ctrl_reset.held_TRELLIS_FF_Q", "Q"),
    "rx_pll_locked": ("clocks.rx_pll", "LOCK"),
    "rx_clk": ("clocks.rx_divider", "CDIVX"),
    "tx_clk": ("clocks.tx_divider", "CDIVX"),
    "ctrl_clk": ("clocks.tx_pll", "CLKOS"),
    "sdram_clock": ("clocks.sdram_pll", "CLKOP"),
    "core_clk": ("clocks.core_pll", "CLKOP"),
}
for probe, (cell, pin) in drivers.items():
    if probe in netnames:
        continue
    if pin not in cells.get(cell, {}).get("connections", {}):
        failures.append(f"probe {probe} has lost its name and its driver {cell}.{pin}")
        continue
    netnames[probe] = {"hide_name": 0, "bits": cells[cell]["connections"][pin]}
    print(f"probe {probe} taken from {cell}.{pin}")

# Packed cells whose behaviour the models do not establish. A wide mux output takes F and F1 in
# the first half of a slice (K0) and FXA and FXB in the second (K1).
for name, cell in cells.items():
    kind_of, parameters, pins = cell["type"], cell["parameters"], cell["connections"]
    if kind_of == "TRELLIS_COMB":
        mode = parameters.get("MODE", "LOGIC")
        half = cell.get("attributes", {}).get("NEXTPNR_BEL", "")[-2:]
        if "OFX" in pins:
            if half == "K1" and "F1" not in pins:
                parameters["LC"] = "00000000000000000000000000000001"
            elif half != "K0" or "FXA" in pins or "FXB" in pins:
                failures.append(f"{name}: wide mux in slice half {half!r} with inputs {sorted(pins)}")
        if mode == "LOGIC":
            init = int(parameters.get("INITVAL", "0"), 2)
            for i, pin in enumerate("ABCD"):
                if pin not in pins and any((init >> k & 1) != (init >> (k ^ 1 << i) & 1) for k in range(16)):
                    failures.append(f"{name}: its LUT depends on open input {pin}, whose value is not established")
        if mode == "DPRAM" and any(pin not in pins for pin in "ABCD"):
            failures.append(f"{name}: distributed RAM with an open read address pin, whose value is not established")
    elif kind_of == "SIOLOGIC" and parameters.get("MODE") == "IDDRX1_ODDRX1":
        if any(pin.startswith("RXDATA") or pin == "PADDI" for pin in pins):
            failures.append(f"{name}: IDDRX1 input gearing is not modelled, its behaviour is not established")
    elif kind_of == "IOLOGIC":
        mode = (parameters.get("MODE"), parameters.get("IDDRXN.MODE"), parameters.get("ODDRXN.MODE"))
        if mode not in (("IDDRXN", "IDDR71", "NONE"), ("ODDRXN", "NONE", "ODDR71")):
            failures.append(f"{name}: IOLOGIC gearing {mode} is not modelled, its behaviour is not established")

if failures:
    for line in failures[:40]:
        print("  " + line)
    sys.exit(f"FAIL routed smoke: {len(failures)} cells or probes without an established model")

design["modules"] = {"skn_top": module}
json.dump(design, open(sys.argv[2], "w"))
with open(sys.argv[3], "w") as listing:
    for kind_of, count in sorted(collections.Counter(c["type"] for c in cells.values()).items()):
        listing.write(f"{count} {kind_of}\n")
EOF

# netlist as Verilog
yosys -q -l "$BUILD/write.log" -p "read_json $BUILD/routed_ports.json; write_verilog -noattr $BUILD/skn_top_routed.v" ||
  { echo "FAIL routed smoke: write_verilog"; exit 2; }
rm -f "$BUILD/routed_ports.json"
cat "$BUILD/cells.txt"

# A packed cell takes its own model where its pins or parameters differ from the synthesis
# primitive of the same name, and the primitive model otherwise.
models="sim/ecp5/IDDR71B.sv sim/ecp5/ODDR71B.sv sim/ecp5/ODDRX1F.sv sim/ecp5/DELAYF.sv"
missing=""
for cell in $(awk '{ print $2 }' "$BUILD/cells.txt"); do
  if [ -f "sim/ecp5/routed/$cell.sv" ]; then
    models="$models sim/ecp5/routed/$cell.sv"
  elif [ -f "sim/ecp5/$cell.sv" ] && ! grep -q '^`ifdef NETLIST' "sim/ecp5/$cell.sv"; then
    models="$models sim/ecp5/$cell.sv"
  else
    missing="$missing $cell"
  fi
done
[ -z "$missing" ] || { echo "FAIL routed smoke: no model for$missing"; exit 2; }

if [ $plant = 1 ]; then
  sed 's/assign F = INITVAL\[{D, C, B, A}\];/assign F = INITVAL[{A, B, C, D}];/' sim/ecp5/routed/TRELLIS_COMB.sv \
    >"$BUILD/TRELLIS_COMB.sv"
  cmp -s sim/ecp5/routed/TRELLIS_COMB.sv "$BUILD/TRELLIS_COMB.sv" &&
    { echo "FAIL routed smoke: the planted fault did not apply"; exit 2; }
  models=$(echo "$models" | sed "s|sim/ecp5/routed/TRELLIS_COMB.sv|$BUILD/TRELLIS_COMB.sv|")
fi

# tb_top around the netlist, where a model that meets an unmodelled setting stops the build
# An input port reaches its pad through the inout B pin of TRELLIS_IO, which Verilator reports as an
# assignment to an input although an INPUT pad never drives it, so that the report is turned off.
/usr/bin/time -v -o "$BUILD/build.time" \
  verilator --cc --exe --build -j "$JOBS" --timing --timescale-override 1ps/1ps +define+NETLIST \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Werror-USERFATAL -O2 -CFLAGS "-O2 -I$ROOT/tb/top" \
    --top-module tb_top --Mdir "$BUILD/obj" -o Vtb_top \
    "$BUILD/skn_top_routed.v" $models sim/sdram/sdram_model.sv tb/top/tb_top.sv tb/top/main.cpp \
    >"$BUILD/build.log" 2>&1 ||
  { grep -E -A1 "%Error|USERFATAL|error:" "$BUILD/build.log" | head -20; echo "FAIL routed smoke: Verilator build"; exit 2; }
grep -E "Elapsed|Maximum resident" "$BUILD/build.time"

# the smoke scenario, as for the RTL
TOP_BUILD=$BUILD/top BINARY=$BUILD/obj/Vtb_top sh tb/top/run.sh smoke
