#!/bin/bash
# Path metric loop report

set -o pipefail
usage="usage: scripts/loop_report.sh RESULTS_DIR WORK_DIR REPORT"
results=${1:?$usage}
work=${2:?$usage}
report=${3:?$usage}
timer=${LOOP_TIMER:-openroad}
threads=${THREADS:-4}
func_sdc=${LOOP_SDC:-constraints/tellurite_det.sdc}
shift_sdc=${LOOP_SHIFT_SDC:-constraints/tellurite_det_shift.sdc}
target=${LOOP_TARGET:-loop-report}
scripts=$(dirname "$0")
sessions="func:SS func:FF shift:SS"
mkdir -p "$work"

# Run the sessions side by side
# Each mode and corner gets a session of its own, and the sessions share
# the thread count between them.
per_session=$(( threads / 3 ))
[ $per_session -ge 1 ] || per_session=1
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  sdc=$func_sdc
  [ "$mode" = shift ] && sdc=$shift_sdc
  rm -f "$work/${mode}_$corner.tsv"
  echo "loop: $mode mode at $corner on $results/final.def, log in $work/${mode}_$corner.log"
  LOOP_MODE=$mode LOOP_CORNER=$corner LOOP_SDC=$sdc LOOP_DEF=$results/final.def LOOP_SPEF=$results/final.spef \
    LOOP_RECORDS=$work/${mode}_$corner.tsv LOOP_WORK=$work \
    "$timer" -no_splash -no_init -exit -threads $per_session "$scripts/loop_report.tcl" \
    > "$work/${mode}_$corner.log" 2>&1 &
done

# Collect the sessions
status=0
for session in $sessions; do
  wait -n
  code=$?
  [ $code -eq 0 ] || status=1
done
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  grep '^loop:' "$work/${mode}_$corner.log"
done

# Write the report
python3 "$scripts/loop_report.py" --work "$work" --results "$results" --sdc "$func_sdc" --shift-sdc "$shift_sdc" \
  --timer "$timer" --target "$target" --output "$report"
written=$?
[ $written -eq 0 ] || status=1
exit $status
