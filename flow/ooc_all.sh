#!/bin/sh
# every unit alone at its target, a third above its clock, on four seeds; the table of figures and
# limiting paths goes to build/ooc/table.md
set -u
cd "$(dirname "$0")/.."

seeds=${SEEDS:-"1 2 3 4"}
jobs=${JOBS:-3}

# unit, grade, target MHz, wrapper sources, runner
units="search_lane 8 120 - flow/ooc_unit.sh
search_store 8 120 - flow/ooc_unit.sh
search_table 8 120 - flow/ooc_unit.sh
row_parser_unit 8 120 flow/ooc/row_parser_unit.sv flow/ooc_unit.sh
reorder_packer_unit 8 120 flow/ooc/reorder_packer_unit.sv flow/ooc_unit.sh
link_rx_unit 8 114.3 flow/ooc/link_rx_unit.sv flow/ooc/link_unit.sh
link_rx_unit 7 114.3 flow/ooc/link_rx_unit.sv flow/ooc/link_unit.sh
link_tx_unit 8 114.3 flow/ooc/link_tx_unit.sv flow/ooc/link_unit.sh
link_tx_unit 7 114.3 flow/ooc/link_tx_unit.sv flow/ooc/link_unit.sh
ooc_sdram 8 166.7 flow/ooc/ooc_sdram.sv flow/ooc_unit.sh
skn_ctrl 8 66.7 - flow/ooc_unit.sh"

mkdir -p build/ooc
echo "$units" | while read unit grade freq extra runner; do
  [ "$extra" = - ] && extra=""
  echo "UNIT=$unit GRADE=$grade FREQ=$freq EXTRA='$extra' SEEDS='$seeds' sh $runner > build/ooc/$unit-grade$grade.out 2>&1"
done | xargs -d '\n' -P "$jobs" -I{} sh -c {}

status=0
{
  echo "| Unit | Grade | Target MHz | Clock | Fmax MHz by seed | Met on | Limiting path, first seed |"
  echo "|---|---|---|---|---|---|---|"
  echo "$units" | while read unit grade freq extra runner; do
    out=build/ooc/$unit-grade$grade
    python3 flow/ooc_table.py --unit $unit --grade $grade --target $freq --folder $out $seeds || echo "| $unit | $grade | $freq | no result | | | |"
  done
} > build/ooc/table.md
cat build/ooc/table.md
grep -q "no result" build/ooc/table.md && status=1
exit $status
