#!/bin/sh
# one unit alone: synthesis, then out-of-context placement and routing on two seeds side by side
# UNIT is the module, FREQ its target in MHz, EXTRA any wrapper sources from flow/ooc/, PREPLACE a
# nextpnr pre-place script (flow/ooc/store_floorplan.py binds the store's EBRs as in the whole design)
# --timing-allow-fail only so that nextpnr prints the critical path of a unit that misses
set -e
cd "$(dirname "$0")/.."

unit=${UNIT:-search_lane}
freq=${FREQ:-120}
grade=${GRADE:-8}
seeds=${SEEDS:-"1 2"}
out=${OUT:-build/ooc/$unit-grade$grade}
mkdir -p $out
cells=$(cd "$(dirname "$(command -v yosys)")/../share/yosys/ecp5" && pwd)/cells_bb.v
sources="$(sh flow/sources.sh | tr '\n' ' ') ${EXTRA:-}"

digest=$( (yosys -V; echo $unit; cat flow/ooc_unit.sh $sources) | sha256sum | cut -d' ' -f1)
if [ ! -f $out/unit.json ] || [ "$(cat $out/synth.sha256 2>/dev/null)" != "$digest" ]; then
  rm -f $out/synth.sha256
  yosys -q -l $out/synth.log -p "read_slang $cells $sources --top $unit; synth_ecp5 -top $unit -nowidelut -json $out/unit.json; tee -q -o $out/stat.txt stat"
  echo $digest > $out/synth.sha256
fi

# runs with a pre-place script go in a folder of their own beside the shared netlist
runs=$out${PREPLACE:+/$(basename $PREPLACE .py)}
mkdir -p $runs

pids=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed $grade --out-of-context --freq $freq --json $out/unit.json \
    --placer static --router router2 --seed $seed --timing-allow-fail ${PREPLACE:+--pre-place $PREPLACE} \
    --placed-svg $runs/placed$seed.svg --report $runs/report$seed.json --log $runs/seed$seed.log --quiet &
  pids="$pids $!"
done
status=0
for pid in $pids; do wait $pid || status=1; done
[ $status -eq 0 ] || exit $status

for seed in $seeds; do
  echo "$unit grade $grade seed $seed, target $freq MHz"
  python3 flow/report.py --allow-miss $runs/report$seed.json | sed -n '/^clock/,/^$/p'
  awk '/^Info: Critical path report for clock/ {block = 1; source = ""; print}
       block && /Source/ && source == "" {source = $0; print}
       block && /Sink/ {sink = $0}
       block && / ns logic, / {print sink; print; block = 0; sink = ""}' $runs/seed$seed.log
done | tee $runs/summary.txt
grep -E " (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" $out/stat.txt | tee -a $runs/summary.txt
first=$(echo $seeds | cut -d' ' -f1)
python3 flow/placement_png.py $runs/placed$first.svg $runs/placed.png 320
