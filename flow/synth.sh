#!/bin/sh
# the body is one compound command, so that an edit to this file cannot reach a run in progress
{
set -e
cd "$(dirname "$0")/.."

out=${OUT:-build/synth}
mkdir -p $out
cells=$(cd "$(dirname "$(command -v yosys)")/../share/yosys/ecp5" && pwd)/cells_bb.v
sources=$(sh flow/sources.sh | tr '\n' ' ')

# a stage is redone when the content of its inputs changes, not their dates
# options of synth_ecp5: -nowidelut unless SYNTH_OPTIONS says otherwise (set it empty for the wide
# function muxes); without the muxes that synthesis infers, router2 ended with 10 to 15% fewer
# overused wires on every placement compared
options=${SYNTH_OPTIONS--nowidelut}
digest=$( (yosys -V; echo $options; cat flow/synth.sh flow/units.py $sources) | sha256sum | cut -d' ' -f1)
if [ -f $out/skn_top.json ] && [ -f $out/units.txt ] && [ "$(cat $out/inputs.sha256 2>/dev/null)" = "$digest" ]; then
  echo "synthesis inputs unchanged, $out/skn_top.json kept"
  cat $out/units.txt
  exit 0
fi
rm -f $out/inputs.sha256

yosys -q -l $out/yosys.log -p "read_slang $cells $sources --top skn_top; synth_ecp5 -top skn_top $options -json $out/skn_top.json; tee -q -o $out/stat.txt stat"

python3 flow/units.py $out/skn_top.json | tee $out/units.txt
echo $digest > $out/inputs.sha256
exit
}
