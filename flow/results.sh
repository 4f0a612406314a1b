#!/bin/sh
# make results [STEPS="name ..."]: every release step, side by side as far as SLOTS cores allow,
# each step's record in build/results and one table in build/results/summary.md
# the body is one compound command, so that an edit to this file cannot reach a run in progress
{
set -u
cd "$(dirname "$0")/.." || exit 2

build_state=empty
[ -z "$(ls -A build 2>/dev/null)" ] || build_state="not empty"
results=${RESULTS:-build/results}
table=$results/.steps
slots=${SLOTS:-$(nproc 2>/dev/null || echo 4)}
mkdir -p "$results" || exit 2
rm -rf "$table"
names=""

# step NAME CORES LIMIT NEEDS AFTER COMMAND PASS FIGURES [FILES]
# a step passes when COMMAND exits 0 within LIMIT (timeout's format) and its log has a line
# matching PASS; it starts once the steps in NEEDS have passed and those in AFTER have ended
step() {
  mkdir -p "$table/$1"
  echo "$2" >"$table/$1/cores"
  echo "$3" >"$table/$1/limit"
  echo "$4" >"$table/$1/needs"
  echo "$5" >"$table/$1/after"
  echo "$6" >"$table/$1/command"
  echo "$7" >"$table/$1/pass"
  echo "$8" >"$table/$1/figures"
  echo "${9:-}" >"$table/$1/files"
  names="$names $1"
}

# release steps, longest first
if [ -n "${STEP_TABLE:-}" ]; then
  . "$STEP_TABLE"
else
  grade=8
  # the seed whose bitstream is delivered, chosen from the four for its margin on the core clock
  release_seed=3
  # synth.sh itself, since make prints nothing when the netlist is newer than its sources
  step synth 1 2h "" "" "sh flow/synth.sh" "^total " "^unit |^total "
  for seed in 1 2 3 4; do
    # make pnr prints every seed's output, so the figures come from this seed's own
    step pnr-seed$seed 1 5h synth "" "make pnr GRADE=$grade SEEDS=$seed" "^hold: " \
      "^nextpnr (placement|routing)|^report:|^check_crossings:|^hold:|MISSED|met$|inputs unchanged" \
      "build/pnr-$grade-$seed.out"
  done
  step tb-top-all 6 3h "" "" "RUNS=6 make tb-top-all" "^PASS " \
    "^(PASS|FAIL) |rows/s|worst latency|relocked|not busy|check failed" "build/top/*.log"
  step coverage 4 2h "" "" "COVERAGE=1 TOP_BUILD=build/top-coverage sh tb/top/run.sh smoke" "^PASS coverage:" \
    "^(PASS|FAIL) "
  step mutants 4 3h "" "" "make mutants" "passed, [0-9]+ failed$" "^mutant |passed, [0-9]+ failed"
  # the unit testbenches, pins and the four-state run print FAIL lines for their planted faults,
  # so their figures take only their own verdicts
  step tb-units 4 3h "" "" "make tb-units" "^PASS search cells, every plant caught" \
    "^PASS [a-z]|checks, [0-9]+ errors"
  step pins 2 2h "" "" "make pins" "^PASS hold check" "^check_pins:|^check_crossings:|^PASS"
  step model 1 4h "" "" "make model" "^PASS " "^(PASS|FAIL) "
  step fourstate 1 1h "" "" "make fourstate" "^PASS fourstate" "^PASS fourstate|samples from|flash_cs_n is x$"
  step pack 1 1h synth "" "make pack" "Total LUT4s:" "Total (LUT4s|DFFs):"
  step model-tests 1 1h "" "" "make model-tests" "[0-9]+ passed" "[0-9]+ (passed|failed)"
  step unit-resources 1 30m "" pnr-seed$release_seed \
    "python3 flow/unit_resources.py build/pnr/grade$grade-seed$release_seed/routed.json --rst $results/resources.rst --text $results/resources.txt" \
    "^PASS unit resources" "^(PASS|FAIL) unit resources"
  step netlist-smoke 4 3h synth "" "make netlist-smoke JSON=build/synth/skn_top.json" "^PASS smoke" \
    "^(PASS|FAIL) |Elapsed|Maximum resident"
  # the grade-7 core clock, with the host's LINK_RTT and cap for it
  step tb-top-70mhz 4 3h "" "" "CORE_MHZ=70 RUNS=4 sh tb/top/run.sh full_rate credits_rate single_bank bank_change one_bank_change smoke switch full_rate_scrub polling_10 polling_20 one_bank_12_reads_1200ns one_bank_12_reads_950ns batched_host batched_host_8_reads batched_host_two_banks batched_host_mixed batched_host_mixed_8_rows inject_frames inject_toggles inject_ctrl_reset schema_ctrl_reset address_decode flash_timing epoch_at_header ctrl_reset_queue status_spacing relock_count schema_copy_race first_cycle load_reset_sweep load_reset_done switch_key_edge" \
    "^PASS " "^(PASS|FAIL) |rows/s|worst latency" "build/top_70mhz/*.log"
  step netlist-routed 4 3h "" pnr-seed$release_seed "make netlist-routed ROUTED=build/pnr/grade$grade-seed$release_seed/routed.json" \
    "^PASS smoke" "^(PASS|FAIL) |Elapsed|Maximum resident|No rule"
  # last, since it takes most of the machine and would hold back every step below it
  step ooc-all 10 8h "" "" "make ooc-all" "^\| Unit \|" "^\| [a-z_]+ \|"
fi

selected=${STEPS:-$names}
for name in $selected; do
  [ -d "$table/$name" ] || { echo "results: no step $name; steps are:$names"; exit 2; }
done

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
[ -z "$(git status --porcelain --untracked-files=no 2>/dev/null)" ] || commit="$commit with local changes"

seconds() {
  case $1 in
    *s) echo "${1%s}" ;;
    *m) echo $(( ${1%m} * 60 )) ;;
    *h) echo $(( ${1%h} * 3600 )) ;;
    *) echo "$1" ;;
  esac
}

cores() {
  count=$(cat "$table/$1/cores")
  [ "$count" -le "$slots" ] && echo "$count" || echo "$slots"
}

# one step in the background; timeout makes its own process group, so a time-out ends the whole step
launch() {
  folder=$table/$1
  touch "$folder/stamp"
  date +%s >"$folder/start"
  (
    timeout -k 60 "$(cat "$folder/limit")" sh -c "$(cat "$folder/command")" </dev/null >"$results/$1.log" 2>&1 &
    echo $! >"$folder/pid"
    wait $!
    echo $? >"$folder/exit.part"
    date +%s >"$folder/end"
    mv "$folder/exit.part" "$folder/exit"
  ) &
  touch "$folder/running"
  echo "start $1: $(cat "$folder/command")"
}

# PASS or FAIL, and the record
record() {
  name=$1 result=$2 reason=$3 status=$4 wall=$5
  folder=$table/$name
  log=$results/$name.log
  : >"$folder/figure_lines"
  if [ -f "$log" ]; then
    sources=$log
    if [ -n "$(cat "$folder/files")" ]; then
      sources=""
      for file in $(cat "$folder/files"); do
        [ -f "$file" ] && [ "$file" -nt "$folder/stamp" ] && sources="$sources $file"
      done
    fi
    [ -z "$sources" ] || grep -h -E -e "$(cat "$folder/figures")" $sources >"$folder/found" 2>/dev/null
    touch "$folder/found"
    # failures first
    { grep -E "FAIL|MISSED|ERROR" "$folder/found"; grep -v -E "FAIL|MISSED|ERROR" "$folder/found"; } >"$folder/figure_lines"
  fi
  {
    echo "step: $name"
    echo "result: $result"
    echo "reason: $reason"
    echo "command: $(cat "$folder/command")"
    echo "commit: $commit"
    echo "wall: $wall s"
    echo "exit: $status"
    if [ -f "$log" ]; then
      echo "log: $log"
      echo "last line: $(grep -v '^[[:space:]]*$' "$log" | tail -n 1)"
    else
      echo "log: none"
    fi
    echo "figures:"
    sed 's/^/  /' "$folder/figure_lines"
  } >"$results/$name.txt"
  echo "$result" >"$folder/result"
  rm -f "$folder/running"
  echo "$result $name: ${reason:-passed}, $wall s"
}

finish() {
  folder=$table/$1
  status=$(cat "$folder/exit")
  wall=$(( $(cat "$folder/end") - $(cat "$folder/start") ))
  limit=$(cat "$folder/limit")
  pass=$(cat "$folder/pass")
  if [ "$status" = 0 ]; then
    if grep -q -E -e "$pass" "$results/$1.log"; then
      record "$1" PASS "" 0 $wall
      return
    fi
    reason="exit 0 but no line matching $pass"
  elif { [ "$status" = 124 ] || [ "$status" = 137 ]; } && [ $wall -ge "$(seconds "$limit")" ]; then
    reason="timed out after $limit"
  elif [ "$status" = 127 ]; then
    reason="command not found, exit 127"
  elif [ "$status" = 126 ]; then
    reason="command not executable, exit 126"
  elif [ "$status" -gt 128 ]; then
    reason="ended by signal $((status - 128))"
  else
    reason="exit status $status"
  fi
  record "$1" FAIL "$reason" "$status" $wall
}

field() {
  sed -n "s/^$1: //p" "$2" | head -n 1
}

summarize() {
  passed=0 count=0
  for name in $names; do
    [ -f "$results/$name.txt" ] || continue
    count=$((count + 1))
    [ "$(field result "$results/$name.txt")" = PASS ] && passed=$((passed + 1))
  done
  {
    echo "# Results"
    echo
    echo "Tree $commit, build folder $build_state when this run started, $passed of $count recorded steps passed."
    echo
    echo "| Step | Result | Wall s | Exit | Log | Key figures |"
    echo "|---|---|---|---|---|---|"
    for name in $names; do
      file=$results/$name.txt
      if [ -f "$table/$name/running" ]; then
        echo "| $name | running | | | $results/$name.log | |"
      elif [ ! -f "$file" ]; then
        echo "| $name | not run | | | | |"
      else
        result=$(field result "$file")
        reason=$(field reason "$file")
        [ -z "$reason" ] || result="$result ($reason)"
        figures=$(sed -n 's/^  //p' "$file" | awk -v file="$file" '
          NR <= 4 { gsub(/  +/, " "); gsub(/\|/, "\\|"); text = text (NR > 1 ? "<br>" : "") $0 }
          END { if (NR > 4) text = text "<br>and " NR - 4 " more in " file; print text }')
        echo "| $name | $result | $(field wall "$file" | cut -d' ' -f1) | $(field exit "$file") | $(field log "$file") | $figures |"
      fi
    done
  } >"$results/summary.part"
  mv "$results/summary.part" "$results/summary.md"
}

# a stopped run records its running steps as failed
stop() {
  for name in $selected; do
    [ -f "$table/$name/running" ] || continue
    kill -TERM "$(cat "$table/$name/pid")" 2>/dev/null
    record "$name" FAIL "stopped" - $(( $(date +%s) - $(cat "$table/$name/start") ))
  done
  summarize
  echo "results: stopped"
  exit 130
}
trap stop INT TERM

for name in $selected; do
  rm -f "$results/$name.txt" "$results/$name.log"
done

# scheduler: steps start in table order; a ready step that does not fit holds back every step below it
while :; do
  for name in $selected; do
    [ -f "$table/$name/running" ] && [ -f "$table/$name/exit" ] && { finish "$name"; summarize; }
  done

  used=0
  for name in $selected; do
    [ -f "$table/$name/running" ] && used=$((used + $(cores "$name")))
  done

  waiting=0 held=0
  for name in $selected; do
    folder=$table/$name
    [ -f "$folder/result" ] || [ -f "$folder/running" ] && continue
    waiting=1
    ready=1 started=1 failed=""
    for other in $(cat "$folder/needs") $(cat "$folder/after"); do
      case " $selected " in *" $other "*) ;; *) continue ;; esac
      [ -f "$table/$other/result" ] || ready=0
      [ -f "$table/$other/result" ] || [ -f "$table/$other/running" ] || started=0
    done
    for other in $(cat "$folder/needs"); do
      [ "$(cat "$table/$other/result" 2>/dev/null)" = FAIL ] && failed="$failed $other"
    done
    if [ -n "$failed" ]; then
      record "$name" FAIL "not run, since$failed failed" - 0
      summarize
      continue
    fi
    # a step whose earlier steps are all under way keeps its cores free, so that place and route
    # starts as soon as synthesis ends
    if [ $ready = 0 ]; then
      [ $started = 1 ] && used=$((used + $(cores "$name")))
      continue
    fi
    [ $held = 0 ] || continue
    if [ $((used + $(cores "$name"))) -le "$slots" ]; then
      launch "$name"
      used=$((used + $(cores "$name")))
    else
      held=1
    fi
  done

  running=0
  for name in $selected; do
    [ -f "$table/$name/running" ] && running=1
  done
  [ $waiting = 0 ] && [ $running = 0 ] && break
  sleep "${POLL:-1}"
done

summarize
status=0
for name in $selected; do
  [ "$(cat "$table/$name/result")" = PASS ] || status=1
done
echo "summary: $results/summary.md"
exit $status
}
