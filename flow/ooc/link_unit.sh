#!/bin/sh
# link receiver or transmitter alone: synthesis with flops in place of the pin primitives, then
# the placement and routing of flow/ooc_unit.sh, which keeps this netlist since its digest matches
set -e
cd "$(dirname "$0")/../.."

unit=${UNIT:-link_rx_unit}
grade=${GRADE:-8}
out=${OUT:-build/ooc/$unit-grade$grade}
mkdir -p $out
sources="$(sh flow/sources.sh | tr '\n' ' ') ${EXTRA:-}"

awk '/^\(\* blackbox \*\)$/ {held = $0; next}
     /^module (DELAYF|IDDR71B|ODDR71B)\(/ {skip = 1; held = ""}
     !skip {if (held != "") print held; held = ""; print}
     skip && /^endmodule/ {skip = 0}' \
  "$(dirname "$(command -v yosys)")/../share/yosys/ecp5/cells_bb.v" > $out/cells_bb.v

yosys -q -l $out/synth.log -p "read_slang $out/cells_bb.v flow/ooc/link_pins.sv $sources --top $unit; synth_ecp5 -top $unit -nowidelut -json $out/unit.json; tee -q -o $out/stat.txt stat"
(yosys -V; echo $unit; cat flow/ooc_unit.sh $sources) | sha256sum | cut -d' ' -f1 > $out/synth.sha256

UNIT=$unit GRADE=$grade OUT=$out sh flow/ooc_unit.sh
