#!/bin/sh
# tb/netlist/search_cells.sh [--plant]
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/netlist/search_cells
JOBS=${JOBS:-4}
cd "$ROOT" || exit 2

PACKAGES="rtl/common/skn_pkg.sv rtl/search/search_pkg.sv"
CELLS="sim/ecp5/LUT4.sv sim/ecp5/PFUMX.sv sim/ecp5/L6MUX21.sv"
MODULES="rtl/search/search_correct.sv rtl/search/search_mux4.sv rtl/search/search_mux8.sv"

# planted faults, one wrong edit each
plant_file() {
  case $1 in
    mux4) echo rtl/search/search_mux4.sv ;;
    mux8) echo rtl/search/search_mux8.sv ;;
    *) echo rtl/search/search_correct.sv ;;
  esac
}

plant_edit() {
  case $1 in
    init) echo "s/16'h6AAA/16'h6AA9/" ;;
    nibble) echo 's/high\[POSITION\[7:4\]\]/high[POSITION[3:0]]/; s/low\[POSITION\[3:0\]\]/low[POSITION[7:4]]/' ;;
    limit) echo "s/syndrome <= 8'd136/syndrome < 8'd136/" ;;
    mux4) echo 's/\.ALUT(pair\[1\]), \.BLUT(pair\[0\])/.ALUT(pair[0]), .BLUT(pair[1])/' ;;
    mux8) echo 's/\.SD(select\[2\])/.SD(select[1])/' ;;
  esac
}

# one build and run; 3 when the build fails, else the exit code of the run
simulate() {
  simulator=$1 folder=$2
  shift 2
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style +define+SYNTHESIS +define+NETLIST \
    --top-module search_cells_tb --Mdir "$folder/obj" -o search_cells_tb \
    $PACKAGES $CELLS "$@" tb/netlist/search_cells_tb.sv >"$folder/build.log" 2>&1 || return 3
  timeout 600 "$folder/obj/search_cells_tb" >"$folder/run.log" 2>&1
}

# Verilator only: Icarus 13 stops at the packages' assignments to a bit or element of a struct
# field inside a function
status=0

# clean modules
if [ "${1:-}" != --plant ]; then
  for simulator in verilator; do
    folder=$BUILD/$simulator
    simulate $simulator "$folder" $MODULES
    code=$?
    if [ $code = 3 ]; then
      echo "FAIL search_cells $simulator: build failed"
      grep -m 3 -E "error|Error" "$folder/build.log"
      status=1
      continue
    fi
    grep -E "^search_cells:|^FAIL" "$folder/run.log" | head -12 | sed "s/^/$simulator: /"
    if [ $code = 0 ] && grep -q "^PASS search_cells$" "$folder/run.log"; then
      echo "$simulator: PASS search_cells"
    else
      echo "FAIL search_cells $simulator: exit code $code"
      status=1
    fi
  done
  [ $status = 0 ] && echo "PASS search cells" || echo "FAIL search cells"
  exit $status
fi

# planted faults, each of which the testbench must report
for name in init nibble limit mux4 mux8; do
  file=$(plant_file $name)
  copy=$BUILD/plant-$name/$(basename "$file")
  mkdir -p "$BUILD/plant-$name"
  sed "$(plant_edit $name)" "$file" >"$copy"
  if cmp -s "$file" "$copy"; then
    echo "FAIL plant $name: the edit did not apply"
    status=1
    continue
  fi
  sources=$(echo $MODULES | sed "s|$file|$copy|")
  for simulator in verilator; do
    folder=$BUILD/plant-$name/$simulator
    simulate $simulator "$folder" $sources
    code=$?
    if [ $code = 3 ]; then
      echo "FAIL plant $name $simulator: build failed"
      status=1
    elif [ $code != 0 ] && grep -q "^FAIL" "$folder/run.log" && ! grep -q "^PASS search_cells" "$folder/run.log"; then
      echo "plant $name $simulator: caught, $(grep "^search_cells:" "$folder/run.log")"
    else
      echo "FAIL plant $name $simulator: missed, exit code $code"
      status=1
    fi
  done
done
[ $status = 0 ] && echo "PASS search cells, every plant caught" || echo "FAIL search cells plants"
exit $status
