#!/bin/sh
# the hold check on a register pair placed and routed three ways: the clean pair passes, each pair
# with a clock delayed through luts fails, and so do damaged copies of the clean log
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$ROOT/build}/hold
mkdir -p $out
cells=$(cd "$(dirname "$(command -v yosys)")/../share/yosys/ecp5" && pwd)/cells_bb.v
version=$(nextpnr-ecp5 --version 2>&1)
check="python3 $ROOT/flow/hold_check.py"
status=0

# place and route
while read -r case stages late_launch; do
  mkdir -p $out/$case
  yosys -q -l $out/$case/yosys.log -p "read_slang $cells $ROOT/rtl/search/search_cells.sv $ROOT/tests/cases/hold/hold_pair.sv \
    --top hold_pair -G DelayStages=$stages -G LateLaunch=$late_launch; synth_ecp5 -top hold_pair -json $out/$case/hold_pair.json" ||
    { echo "FAIL hold case $case: synthesis"; status=1; continue; }
  # a hold violation ends nextpnr with an error after the log is complete, so its exit is not judged here
  timeout 120 nextpnr-ecp5 --85k --package CABGA554 --speed ${GRADE:-8} --freq 25 --json $out/$case/hold_pair.json \
    --lpf $ROOT/tests/cases/hold/hold_pair.lpf --seed 1 --log $out/$case/nextpnr.log --quiet > /dev/null 2>&1
  echo "nextpnr $case: exit $?" > $out/$case/exit.txt
done <<CASES
clean 0 1
late_capture 8 0
late_launch 8 1
CASES

# damaged copies of the clean log and of the late launch log
sed '/^Info: Critical path report/,$d' $out/clean/nextpnr.log > $out/truncated.log
grep -v "Hold/min time violations" $out/late_launch/nextpnr.log > $out/no_count.log

$check $out/clean/nextpnr.log --version "$version" > $out/clean.out 2>&1 && grep -q "^hold: 0 violations$" $out/clean.out ||
  { echo "FAIL clean pair rejected"; cat $out/clean.out; status=1; }

while read -r name log tool message; do
  [ "$tool" = - ] && tool=$version
  if $check $out/$log --version "$tool" > $out/$name.out 2>&1; then
    echo "FAIL $name accepted"; status=1
  elif ! grep -q -- "$message" $out/$name.out; then
    echo "FAIL $name rejected without: $message"; cat $out/$name.out; status=1
  fi
done <<CASES
late_capture late_capture/nextpnr.log - hold not shown for 'posedge osc_clk\$TRELLIS_IO_IN' -> 'posedge clock_chain\[8\]'
late_capture_count late_capture/nextpnr.log - ^hold: 0 violations$
late_launch late_launch/nextpnr.log - violation 'posedge clock_chain\[8\]' -> 'posedge osc_clk\$TRELLIS_IO_IN'
late_launch_count late_launch/nextpnr.log - ^hold: 1 violations$
truncated truncated.log - no path report after routing
no_count no_count.log - 1 hold path lines for a count of 0
other_version clean/nextpnr.log nextpnr-0.12 hold lines read for nextpnr-0.11.1 only
CASES

[ $status = 0 ] && echo "PASS hold check: clean pair accepted, two delayed clocks and three damaged logs rejected with their own messages"
exit $status
