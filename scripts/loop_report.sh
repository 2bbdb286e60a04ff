#!/bin/bash
# Path metric loop report at SS and FF

set -o pipefail
results=${1:?usage: scripts/loop_report.sh RESULTS_DIR [OUTPUT_DIR]}
output=${2:-build/loop}
timer=${OPENROAD_EXE:-openroad}
threads=${THREADS:-2}
script=$(dirname "$0")/loop_report.tcl
mkdir -p "$output"

# Run each corner in a session of its own
status=0
for corner in SS FF; do
  rm -f "$output/loop_$corner.txt"
  echo "loop: $corner session on $results, log in $output/loop_$corner.log"
  RESULTS=$results LOOP_CORNER=$corner LOOP_OUT=$output \
    "$timer" -no_splash -no_init -exit -threads "$threads" "$script" > "$output/loop_$corner.log" 2>&1
  session=$?
  grep '^loop:' "$output/loop_$corner.log"
  if [ $session -ne 0 ]; then
    echo "loop: $corner session ended with status $session"
    status=1
  fi
done

# Join the corner reports
report=$output/loop_report.txt
: > "$report"
for corner in SS FF; do
  if [ -f "$output/loop_$corner.txt" ]; then
    cat "$output/loop_$corner.txt" >> "$report"
  else
    echo "No report at $corner: the session stopped early, see loop_$corner.log." >> "$report"
    status=1
  fi
  echo >> "$report"
done
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "Path metric loop: $verdict" >> "$report"
echo "loop: wrote $report"
echo "loop: $verdict"
exit $status
