#!/bin/bash
# Clock tree report in every mode and corner

set -o pipefail
results=${1:?usage: scripts/clock_report.sh RESULTS_DIR [OUTPUT_DIR]}
output=${2:-$results/clocks}
timer=${TIMER:?set TIMER to the timing command}
script=$(dirname "$0")/clock_report.tcl
mkdir -p "$output"

# Check the inputs
for file in final.odb final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "clocks: no $results/$file"
    echo "clocks: FAIL"
    exit 1
  fi
done

# Run each mode and corner in a session of its own
status=0
report=$output/clock_report.txt
: > "$report"
for mode in func shift; do
  for corner in SS TT FF; do
    log=$output/clocks_${mode}_$corner.log
    echo "clocks: $mode mode at $corner, log in $log"
    RESULTS=$results CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_OUT=$output/clocks_${mode}_$corner.txt \
      $timer "$script" > "$log" 2>&1
    session=$?
    grep '^clocks:' "$log"
    if [ $session -ne 0 ] || [ ! -f "$output/clocks_${mode}_$corner.txt" ]; then
      echo "clocks: $mode $corner ended with status $session"
      status=1
    else
      cat "$output/clocks_${mode}_$corner.txt" >> "$report"
    fi
  done
done

# Report
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "Clock report: $verdict" >> "$report"
echo "clocks: wrote $report"
echo "clocks: $verdict"
exit $status
