#!/bin/sh
# make ci: the checks of continuous integration in parts that run side by side, each part a make
# of its own that runs its targets in order; each part's log is printed when every part has ended,
# and the run fails if any part fails or leaves no exit status
# usage: sh scripts/ci.sh NAME:"TARGET ..." ...
set -u
cd "$(dirname "$0")/.." || exit 2
logs=${BUILD:-build}/ci
mkdir -p "$logs" || exit 2
pids=""
names=""
for part in "$@"; do
  name=${part%%:*}
  targets=${part#*:}
  [ -n "$name" ] && [ -n "$targets" ] && [ "$name" != "$part" ] || { echo "ci: bad part '$part'"; exit 2; }
  rm -f "$logs/$name.rc" "$logs/$name.log"
  echo "ci: part $name: make $targets"
  # -j1: each part runs its targets in order whatever -j the caller gave; the caller's other flags
  # and command-line variables still apply
  ( start=$(date +%s)
    make -j1 $targets >"$logs/$name.log" 2>&1
    echo $? >"$logs/$name.rc"
    echo "ci: part $name ended after $(( $(date +%s) - start )) s" >>"$logs/$name.log" ) &
  pids="$pids $!"
  names="$names $name"
done
[ -n "$names" ] || { echo "ci: no parts"; exit 2; }
for pid in $pids; do wait "$pid"; done
status=0
summary=""
for name in $names; do
  echo "==== ci part $name"
  cat "$logs/$name.log" 2>/dev/null || echo "ci: part $name left no log"
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo none)
  echo "==== ci part $name: exit $rc"
  summary="${summary}ci: part $name exit $rc
"
  [ "$rc" = 0 ] || status=1
done
printf %s "$summary"
[ $status = 0 ] && echo "PASS ci" || echo "FAIL ci"
exit $status
