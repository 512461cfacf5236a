#!/bin/bash
# one line per run of stack_unit.sby: verdict, whether it was the expected one, and the wall time of its
# engine, from the start of its first process to its verdict
set -u
prefix=$1
[ "${prefix:0:1}" = / ] || prefix=$PWD/$prefix
cd "$(dirname "$0")"
bad=0
open=0

# runs whose failure is an open case of a survivor rather than a bad input, expected to fail like one
open_runs=" drain_frame_added_last "

seconds() {
  local h m s
  IFS=: read -r h m s <<< "$1"
  echo $((10#$h * 3600 + 10#$m * 60 + 10#$s))
}

printf '%-24s %-8s %-9s %s\n' run verdict expected engine_seconds
for task in $(sby --dumptasks stack_unit.sby); do
  directory="$prefix"_$task
  if [ ! -f "$directory/status" ]; then
    printf '%-24s %-8s %-9s %s\n' "$task" none no -
    bad=1
    continue
  fi
  read -r verdict code _ < "$directory/status"
  [ "$code" = 0 ] && expected=yes || { expected=no; bad=1; }
  if [ "$expected" = yes ] && [[ $open_runs == *" $task "* ]]; then
    expected=open
    open=$((open + 1))
  fi
  first=$(grep -m1 -E 'engine_0(\.basecase|\.induction)?: starting process' "$directory/logfile.txt" | awk '{print $2}')
  last=$(grep 'Status returned by engine' "$directory/logfile.txt" | tail -1 | awk '{print $2}')
  elapsed=-
  if [ -n "$first" ] && [ -n "$last" ]; then
    elapsed=$(( ($(seconds "$last") - $(seconds "$first") + 86400) % 86400 ))
  fi
  printf '%-24s %-8s %-9s %s\n' "$task" "$verdict" "$expected" "$elapsed"
done
[ "$bad" = 0 ] && result=PASS || result=FAIL
echo "prove-stack $result, $open open"
exit $bad
