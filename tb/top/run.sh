#!/bin/sh
# tb/top/run.sh [--link] [SCENARIO ...]
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TOP_BUILD:-$ROOT/build/top}

# core PLL setting from the clock plan's grade-7 table. A clock other than 90 MHz builds into its own
# folder, so that it never replaces the 90 MHz binary.
CORE_MHZ=${CORE_MHZ:-90}
case $CORE_MHZ in
  90) CORE_PLL="-GCORE_CLKI_DIV=5 -GCORE_CLKFB_DIV=18 -GCORE_CLKOP_DIV=5" ;;
  80) CORE_PLL="-GCORE_CLKI_DIV=5 -GCORE_CLKFB_DIV=16 -GCORE_CLKOP_DIV=6" ;;
  75) CORE_PLL="-GCORE_CLKI_DIV=1 -GCORE_CLKFB_DIV=3 -GCORE_CLKOP_DIV=8" ;;
  71.43) CORE_PLL="-GCORE_CLKI_DIV=7 -GCORE_CLKFB_DIV=20 -GCORE_CLKOP_DIV=8" ;;
  70) CORE_PLL="-GCORE_CLKI_DIV=5 -GCORE_CLKFB_DIV=14 -GCORE_CLKOP_DIV=8" ;;
  *) echo "FAIL unknown CORE_MHZ $CORE_MHZ (90, 80, 75, 71.43 or 70)"; exit 2 ;;
esac
[ "$CORE_MHZ" = 90 ] || BUILD=${BUILD}_${CORE_MHZ}mhz

# WINDOW_NS and WINDOW_CYCLES replace skn_top's defaults, each set in a folder of its own
WINDOW_DEFINES=""
if [ -n "${WINDOW_NS:-}" ]; then
  WINDOW_DEFINES="$WINDOW_DEFINES +define+WINDOW_NS=$WINDOW_NS"
  BUILD=${BUILD}_${WINDOW_NS}ns
fi
if [ -n "${WINDOW_CYCLES:-}" ]; then
  WINDOW_DEFINES="$WINDOW_DEFINES +define+WINDOW_CYCLES=$WINDOW_CYCLES"
  BUILD=${BUILD}_${WINDOW_CYCLES}cycles
fi
JOBS=${JOBS:-4}
mkdir -p "$BUILD"

if [ "${1:-}" = "--link" ]; then
  shift
  LINK_RTL="rtl/common/skn_sync.sv rtl/common/skn_reset_sync.sv rtl/common/skn_pulse_sync.sv
            rtl/common/skn_handshake.sv rtl/common/skn_async_fifo.sv rtl/link/link_pkg.sv
            rtl/link/link_rx_lane.sv rtl/link/link_rx.sv rtl/link/link_tx.sv rtl/top/skn_clocks.sv"
  cd "$ROOT" || exit 2
  start=$(date +%s)
  verilator --cc --exe --build -j "$JOBS" --timing --timescale-override 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS "-O2 -I$ROOT/tb/top" \
    --top-module tb_link --Mdir "$BUILD/link_check" -o Vlink_check \
    sim/ecp5/*.sv $LINK_RTL tb/link/tb_link.sv tb/top/link_check.cpp >"$BUILD/link_check.log" 2>&1 ||
    { tail -20 "$BUILD/link_check.log"; echo "FAIL build"; exit 2; }
  echo "built in $(( $(date +%s) - start )) s"
  PYTHONPATH=model python3 -m skn_model.vectors --out "$BUILD/vectors/link" --case uniform --rows 2000 --seed 1 >/dev/null ||
    { echo "FAIL vectors"; exit 2; }
  status=0
  for scenario in ${@:-traffic drop resets}; do
    start=$(date +%s)
    "$BUILD/link_check/Vlink_check" +vectors="$BUILD/vectors/link/uniform" +scenario="$scenario" \
      >"$BUILD/link_$scenario.log" 2>&1 || status=1
    grep -E "^(PASS|FAIL) " "$BUILD/link_$scenario.log" || { echo "FAIL $scenario (no result line)"; status=1; }
    echo "  $(( $(date +%s) - start )) s wall, log $BUILD/link_$scenario.log"
  done
  exit $status
fi

# scenario vectors: folder name, case, rows, seed and injections
vectors() {
  name=$1 case=$2 rows=$3 seed=$4
  shift 4
  folder=$BUILD/vectors/$name
  if [ ! -f "$folder/$case/keys.hex" ]; then
    inject=""
    for item in "$@"; do inject="$inject --inject $item"; done
    PYTHONPATH=$ROOT/model python3 -m skn_model.vectors --out "$folder" --case "$case" --rows "$rows" \
      --seed "$seed" $inject >/dev/null || return 1
  fi
  echo "$folder/$case"
}

# uniform rows, then as many rows that load one bank under the XOR hash
one_bank() {
  set0=$(vectors one_bank_src uniform 2000 17) && folder=$BUILD/vectors/one_bank &&
    { [ -f "$folder/keys.hex" ] ||
      PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder" --one-bank "$set0" \
        --image-seed 17 >/dev/null; } &&
    echo "$folder"
}

# uniform rows, then rows whose lookups each read one bank, or BANKS banks, READS times:
# hot_path NAME READS SEED FIRST SECOND [BANKS]
hot_path() {
  folder=$BUILD/vectors/$1
  [ -f "$folder/keys.hex" ] ||
    PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder" --hot-path "$2" --seed "$3" \
      --first "$4" --second "$5" --hot-banks "${6:-1}" >/dev/null || return 1
  echo "$folder"
}

# keys of a row set under another image or schema: rekey NAME ROWS_DIR ARGUMENTS
rekey() {
  folder=$BUILD/vectors/$1 rows=$2
  shift 2
  [ -f "$folder/keys.hex" ] ||
    PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder" --rekey "$rows" "$@" >/dev/null ||
    return 1
  echo "$folder"
}

scenario_args() {
  case $1 in
    smoke) set0=$(vectors smoke uniform 300 1) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    crc_errors) set0=$(vectors crc_errors uniform 1200 2) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    resets) set0=$(vectors resets uniform 2800 3) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    rx_reset_after_ack) set0=$(vectors rx_reset_after_ack uniform 2000 4) &&
      echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    credits_rate) set0=$(vectors credits_rate uniform 6000 5) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    link_drop) set0=$(vectors link_drop uniform 3000 6) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    single_bank) set0=$(vectors single_bank single_bank 2000 7) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    bank_change)
      folder=$BUILD/vectors/bank_change
      [ -f "$folder/keys.hex" ] ||
        PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder" --seed 7 >/dev/null &&
        echo "+vectors0=$folder +image0=$folder/image.hex" ;;
    one_bank_change) folder=$(one_bank) && echo "+vectors0=$folder +image0=$folder/image.hex" ;;
    polling_10|polling_20) folder=$(one_bank) && echo "+vectors0=$folder +image0=$folder/image.hex" ;;
    one_bank_12_reads_1200ns) folder=$(hot_path hot_path_seed2 3 2 2000 2000) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=1.2" ;;
    one_bank_12_reads_950ns) folder=$(hot_path hot_path_seed15 3 15 2000 2000) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95" ;;
    batched_host) folder=$(hot_path batched_host 3 1 0 3600) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95" ;;
    batched_host_8_reads) folder=$(hot_path batched_host_8_reads 2 1 0 3600) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95" ;;
    batched_host_two_banks) folder=$(hot_path batched_host_two_banks 2 1 0 3600 2) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95" ;;
    batched_host_mixed) folder=$(hot_path batched_host_mixed 2 1 0 3600 0) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95" ;;
    batched_host_mixed_8_rows) folder=$(hot_path batched_host_mixed 2 1 0 3600 0) &&
      echo "+vectors0=$folder +image0=$folder/image.hex +turnaround_us=0.95 +batch_rows=8 +limit_us=12000" ;;
    switch)
      set0=$(vectors switch_a uniform 600 8) && set1=$(vectors switch_b uniform 600 9) &&
        set2=$(vectors switch_full full 10 1) &&
        echo "+vectors0=$set0 +vectors1=$set1 +vectors2=$set2 +image0=$set0/image.hex +image2=$set2/image.hex" ;;
    switch_during_upload)
      set0=$(vectors during_upload uniform 900 19) && set1=$(vectors switch_b uniform 600 9) &&
        set2=$(vectors during_upload_c uniform 10 20) && folder=$BUILD/vectors/during_upload &&
        { [ -f "$folder/under_b/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder/under_b" --rekey "$set0" \
            --image-seed 9 >/dev/null; } &&
        { [ -f "$folder/under_c/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$folder/under_c" --rekey "$set0" \
            --image-seed 20 >/dev/null; } &&
        echo "+vectors0=$set0 +vectors1=$set2 +under_b=$folder/under_b +under_c=$folder/under_c +image0=$set0/image.hex +image1=$set1/image.hex" ;;
    switch_in_flight)
      set0=$(vectors switch_in_flight uniform 3000 14) && set1=$(vectors switch_b uniform 600 9) &&
        { [ -f "$BUILD/vectors/switch_in_flight/rekeyed/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$BUILD/vectors/switch_in_flight/rekeyed" \
            --rekey "$set0" --image-seed 9 >/dev/null; } &&
        echo "+vectors0=$set0 +rekeyed=$BUILD/vectors/switch_in_flight/rekeyed +image0=$set0/image.hex +image1=$set1/image.hex" ;;
    load_resets)
      set0=$(vectors load_resets uniform 1200 15) && set1=$(vectors switch_b uniform 600 9) &&
        { [ -f "$BUILD/vectors/load_resets/rekeyed/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$BUILD/vectors/load_resets/rekeyed" \
            --rekey "$set0" --image-seed 9 >/dev/null; } &&
        { [ -f "$BUILD/vectors/load_resets/invalid/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$BUILD/vectors/load_resets/invalid" \
            --rekey "$set0" --image-seed 9 --invalid >/dev/null; } &&
        echo "+vectors0=$set0 +rekeyed=$BUILD/vectors/load_resets/rekeyed +invalid=$BUILD/vectors/load_resets/invalid +image0=$set0/image.hex +image1=$set1/image.hex" ;;
    schema_commit)
      set0=$(vectors schema_commit uniform 1500 16) &&
        { [ -f "$BUILD/vectors/schema_commit/reversed/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$BUILD/vectors/schema_commit/reversed" \
            --rekey "$set0" --image-seed 16 --reversed >/dev/null; } &&
        echo "+vectors0=$set0 +reversed=$BUILD/vectors/schema_commit/reversed +image0=$set0/image.hex" ;;
    scrub)
      set0=$(vectors scrub uniform 2400 18) &&
        { [ -f "$BUILD/vectors/scrub/scrubbed/keys.hex" ] ||
          PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/phase_vectors.py" --out "$BUILD/vectors/scrub/scrubbed" \
            --rekey "$set0" --image-seed 18 --scrubbed 2048:7:100 --scrubbed 1501:9 >/dev/null; } &&
        echo "+vectors0=$set0 +scrubbed=$BUILD/vectors/scrub/scrubbed +image0=$set0/image.hex" ;;
    reboot) set0=$(vectors smoke uniform 300 1) && echo "+vectors0=$set0" ;;
    credit_wrap) set0=$(vectors credit_wrap uniform 135000 21) &&
      echo "+vectors0=$set0 +image0=$set0/image.hex +limit_us=12000" ;;
    switch_key_edge)
      folder=$(one_bank) && set2=$(vectors switch_full full 10 1) &&
        small=$(rekey switch_key_edge/small "$folder" --image small --image-seed 23) &&
        echo "+vectors0=$folder +small=$small +image0=$folder/image.hex +image1=$small/image.hex +image2=$set2/image.hex" ;;
    switch_sdram_reset)
      folder=$(one_bank) && small=$(rekey switch_key_edge/small "$folder" --image small --image-seed 23) &&
        echo "+vectors0=$folder +image0=$folder/image.hex +image1=$small/image.hex" ;;
    dropped_count) folder=$(one_bank) && echo "+vectors0=$folder +image0=$folder/image.hex" ;;
    schema_switch)
      set0=$(vectors schema_switch uniform 2400 22) &&
        rekey schema_switch/small_old "$set0" --image small --image-seed 22 >/dev/null &&
        rekey schema_switch/small_new "$set0" --image small --image-seed 22 --declared 1000 >/dev/null &&
        rekey schema_switch/reversed "$set0" --image-seed 22 --reversed >/dev/null &&
        echo "+vectors0=$set0 +schemas=$BUILD/vectors/schema_switch +image0=$set0/image.hex +image1=$BUILD/vectors/schema_switch/small_old/image.hex" ;;
    errors)
      set0=$(vectors errors uniform 800 10 64:5 192:7:100 2048:3:table 5119:0:128:table) &&
        echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    full_rate|full_rate_scrub) set0=$(vectors full_rate uniform 36000 11) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    status_loss) set0=$(vectors status_loss uniform 600 12) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    first_cycle) set0=$(vectors first_cycle uniform 3200 24) && set1=$(vectors switch_b uniform 600 9) &&
      echo "+vectors0=$set0 +image0=$set0/image.hex +image1=$set1/image.hex" ;;
    slow_host_burst) set0=$(vectors slow_host_burst uniform 3000 13) &&
      echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    inject_frames|inject_toggles|inject_ctrl_reset)
      folder=$BUILD/vectors/$1
      { [ -f "$folder/keys.hex" ] ||
        PYTHONPATH=$ROOT/model python3 "$ROOT/tb/top/inject_vectors.py" --out "$folder" --seed 31 \
          --$(echo "$1" | sed 's/^inject_//; s/^ctrl_//') >/dev/null; } &&
        echo "+vectors0=$folder +image0=$folder/image.hex" ;;
    schema_ctrl_reset|address_decode|flash_timing) set0=$(vectors smoke uniform 300 1) &&
      echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    epoch_at_header) set0=$(vectors full_rate uniform 36000 11) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    ctrl_reset_queue) set0=$(vectors smoke uniform 300 1) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    status_spacing) set0=$(vectors status_bursts uniform 6000 24) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    relock_count) set0=$(vectors relock_count uniform 3000 25) && echo "+vectors0=$set0 +image0=$set0/image.hex" ;;
    schema_copy_race)
      set0=$(vectors schema_copy_race uniform 200 24) &&
        reversed=$(rekey schema_copy_race/reversed "$set0" --image-seed 24 --reversed) &&
        echo "+vectors0=$set0 +reversed=$reversed +image0=$set0/image.hex" ;;
    load_reset_sweep|load_reset_done)
      set0=$(vectors load_reset_sweep uniform 4000 24) && set1=$(vectors switch_b uniform 600 9) &&
        second=$(rekey load_reset_sweep/second "$set0" --image-seed 9) &&
        invalid=$(rekey load_reset_sweep/invalid "$set0" --image-seed 9 --invalid) &&
        echo "+vectors0=$set0 +second=$second +invalid=$invalid +image0=$set0/image.hex +image1=$set1/image.hex" ;;
    *) return 1 ;;
  esac
}

# one build for every scenario, from the working tree or, with RTL_FROM=COMMIT, from the RTL and
# simulation models of that commit
cd "$ROOT" || exit 2
if [ -n "${RTL_FROM:-}" ]; then
  commit=$(git rev-parse --short "$RTL_FROM") || exit 2
  tree=$BUILD/tree/$commit
  if [ ! -d "$tree/rtl" ]; then
    mkdir -p "$tree" && git archive "$commit" rtl sim | tar -x -C "$tree" || exit 2
  fi
  cp -r tb "$tree/" && cd "$tree" || exit 2
  BUILD=$BUILD/at_$commit
  mkdir -p "$BUILD"
  echo "RTL and models of commit $commit"
fi

# RTL_PLANT=NAME builds from a copy of the RTL with one fault planted, in a folder of its own. A plant
# that leaves its file unchanged fails, so that a rewritten line cannot pass unseen.
if [ -n "${RTL_PLANT:-}" ]; then
  case $RTL_PLANT in
    keys_hold) file=rtl/core/skn_core.sv script='s/ || !carried_none || drained_count < 3.d3$//' ;;
    drain_wait) file=rtl/core/skn_core.sv script='s/drained_count < 3.d3$/1'"'"'b0/' ;;
    row_lookahead) file=rtl/core/skn_core.sv script='s/== credit_epoch_next;$/== credit_epoch;/' ;;
    ready_lookahead) file=rtl/search/search_core.sv script='s/room_next \&\& !table_read_soon \&\& !settling_next;$/room_next \&\& !settling_next;/' ;;
    load_hold) file=rtl/sdram/skn_sdram.sv script='s/load_hold_flop <= hold_flags_next\[2\] ||/load_hold_flop <= hold_flags[2] ||/' ;;
    pointer_grant) file=rtl/search/search_store.sv script='s/granted_group\[1\]\[p\*SHARE + k\]\[g\]$/granted_group[0][p*SHARE + k][g]/' ;;
    hot_gate) file=rtl/core/admission.sv script='s/hot_bound <= quotient_least < 7.(CREDIT_FLOOR - 1) ? 8.(CREDIT_FLOOR) : 8.(quotient_least) + 8.d1;$/hot_bound <= 8'"'"'d128;/' ;;
    hot_one_period) file=rtl/core/admission.sv script='s/quotient_least    = quotient_last < quotient_prev ? quotient_last : quotient_prev;$/quotient_least    = quotient_last;/' ;;
    layout_ready) file=rtl/core/key_layout.sv script='s/assign ready = !load \&\& /assign ready = /' ;;
    *) echo "FAIL unknown RTL_PLANT $RTL_PLANT (keys_hold, drain_wait, row_lookahead, ready_lookahead, load_hold, pointer_grant, hot_gate, hot_one_period or layout_ready)"; exit 2 ;;
  esac
  tree=$BUILD/plant_$RTL_PLANT/tree
  mkdir -p "$tree" && cp -ru rtl sim tb "$tree/" || exit 2
  sed "$script" "$file" >"$tree/$file.new"
  if cmp -s "$file" "$tree/$file.new"; then
    echo "FAIL plant $RTL_PLANT does not change $file"
    exit 2
  fi
  # copies take the time of the copy, and an unchanged plant keeps its own, so make sees every change
  if cmp -s "$tree/$file.new" "$tree/$file"; then rm "$tree/$file.new"; else mv "$tree/$file.new" "$tree/$file"; fi
  cd "$tree" || exit 2
  BUILD=$BUILD/plant_$RTL_PLANT
  echo "RTL with plant $RTL_PLANT"
fi
SOURCES="rtl/common/skn_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v skn_pkg) $(ls rtl/*/*.sv | grep -v '_pkg\.sv$')
         sim/ecp5/*.sv sim/sdram/sdram_model.sv tb/top/tb_top.sv tb/top/main.cpp"
# BINARY may name another build of tb_top, for example one around a synthesized netlist, and
# COVERAGE=1 builds with line coverage into its own folder
OBJ=$BUILD/obj
COVERAGE_FLAGS=""
if [ "${COVERAGE:-0}" = 1 ]; then
  OBJ=$BUILD/obj_coverage
  COVERAGE_FLAGS="--coverage-line"
  mkdir -p "$BUILD/coverage"
fi
BINARY=${BINARY:-$OBJ/Vtb_top}

# runs started side by side build one at a time
exec 9>"$BUILD/build.lock"
flock 9
if [ "$BINARY" = "$OBJ/Vtb_top" ] &&
   { [ ! -x "$BINARY" ] || [ -n "$(find $SOURCES tb/top/*.h -newer "$BINARY" 2>/dev/null)" ]; }; then
  start=$(date +%s)
  verilator --cc --exe --build -j "$JOBS" --timing --timescale-override 1ps/1ps $COVERAGE_FLAGS \
    -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS "-O2 -I$ROOT/tb/top" $CORE_PLL $WINDOW_DEFINES \
    --top-module tb_top --Mdir "$OBJ" -o Vtb_top $SOURCES >"$BUILD/build.log" 2>&1 ||
    { grep -E "%Error|error:" "$BUILD/build.log" | head -20; echo "FAIL build"; exit 2; }
  echo "built in $(( $(date +%s) - start )) s"
fi
flock -u 9

ALL="smoke crc_errors resets rx_reset_after_ack status_loss credits_rate slow_host_burst full_rate link_drop
     single_bank bank_change one_bank_change switch switch_during_upload switch_in_flight schema_commit
     load_resets errors scrub reboot schema_switch switch_key_edge switch_sdram_reset dropped_count credit_wrap
     polling_10 polling_20 full_rate_scrub one_bank_12_reads_1200ns one_bank_12_reads_950ns batched_host
     batched_host_8_reads batched_host_two_banks batched_host_mixed batched_host_mixed_8_rows
     inject_frames inject_toggles inject_ctrl_reset schema_ctrl_reset address_decode flash_timing
     epoch_at_header ctrl_reset_queue status_spacing relock_count
     schema_copy_race
     first_cycle
     load_reset_sweep load_reset_done"
SCENARIOS=${*:-smoke}
[ "$SCENARIOS" = all ] && SCENARIOS=$ALL

# vectors are made one at a time because scenarios share them, then up to RUNS scenarios run side by side
status=0
queue=$BUILD/queue.$$
: >"$queue"
for scenario in $SCENARIOS; do
  args=$(scenario_args "$scenario") || { echo "FAIL $scenario (no vectors or unknown scenario)"; status=1; continue; }
  [ "${COVERAGE:-0}" = 1 ] && rm -f "$BUILD/coverage/$scenario.dat"
  echo "$scenario $args" >>"$queue"
done

export BINARY BUILD PLUSARGS LOG_TAG COVERAGE CORE_MHZ
xargs -P "${RUNS:-1}" -L 1 sh -c '
  scenario=$1
  shift
  log=$BUILD/$scenario${LOG_TAG:-}.log
  coverage_file=""
  [ "${COVERAGE:-0}" = 1 ] && coverage_file="+verilator+coverage+file+$BUILD/coverage/$scenario.dat"
  start=$(date +%s)
  "$BINARY" +scenario="$scenario" +core_mhz="$CORE_MHZ" "$@" ${PLUSARGS:-} $coverage_file >"$log" 2>&1
  result=$?
  line=$(grep -E "^(PASS|FAIL) " "$log") || { line="FAIL $scenario (no result line)"; result=1; }
  printf "%s\n  %s s wall, log %s\n" "$line" "$(( $(date +%s) - start ))" "$log"
  [ "$result" = 0 ]
' sh <"$queue" || status=1
rm -f "$queue"

# coverage of this run's scenarios only
if [ "${COVERAGE:-0}" = 1 ]; then
  files=""
  for scenario in $SCENARIOS; do files="$files $BUILD/coverage/$scenario.dat"; done
  verilator_coverage --write "$BUILD/coverage_merged.dat" $files >/dev/null &&
    python3 "$ROOT/tb/top/coverage_summary.py" "$BUILD/coverage_merged.dat" || status=1
fi
exit $status
