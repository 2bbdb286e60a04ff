#!/usr/bin/env bash
# Netlist comparison for the ECO with eqcheck

set -uo pipefail

usage() {
  echo "usage: tools/eco11_compare.sh [-j THREADS] GOLDEN.v CANDIDATE.v WORK_FOLDER" >&2
  exit 2
}

threads=4
while getopts "j:h" option; do
  case $option in
    j) threads=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[[ $# -eq 3 ]] || usage
project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")

say() {
  echo "compare: $*"
}

# Copy both netlists without the scan outputs
# The chains drive scan_out in the layout, and synthesis ties it low.
mkdir -p "$work/in"
for pair in "$golden:$work/in/golden.v" "$candidate:$work/in/candidate.v"; do
  if ! python3 - "${pair%%:*}" "${pair#*:}" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
end = text.index(");")
header, body = text[:end + 2], text[end + 2:]
header, count = re.subn(r",\s*scan_out\s*(?=[,)])|(?<=\()\s*scan_out\s*,\s*", "", header)
body, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit(f"scan_out found {count} times in the header of {sys.argv[1]} and {declared} times as an output")
open(sys.argv[2], "w").write(header + body)
EOF
  then
    say "the netlists could not be copied"
    exit 3
  fi
done

# Read the flow's libraries
mapfile -t libraries < <(tclsh <<< "source $project/flow/config.tcl; puts [join [concat \$cell_libs(SS) \$macro_libs] \n]")
if [[ ${#libraries[@]} -eq 0 ]]; then
  say "no libraries from flow/config.tcl"
  exit 3
fi
liberty=$(printf "'%s', " "${libraries[@]}")

# Compare register by register
# Registers pair by name and scan_en is held low, so the scan inputs of the
# layout's flip-flops take no part. The pulse guard is off, as in the check
# against the RTL, since the two clocks are asynchronous and the chains read
# the first stages of the synchronizers.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'tellurite_det'
verilog_design2_top: 'tellurite_det'
liberty_files: [${liberty%, }]
registers: paired
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF
say "$(basename "$golden") against $(basename "$candidate") in $work"
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?

# List the points that differ
# Each one is printed as INSTANCE/PIN, the data pin of a register, the
# enable of a clock gate or the pin of a macro, or as port:NAME.
python3 - "$work/report.json" "$status" <<'EOF'
import json
import re
import sys

status = int(sys.argv[2])
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print(f"compare: no report (eqcheck exit {status})")
    sys.exit(3)
verdict = report.get("verdict")
print(f"compare: eqcheck exit {status}, verdict {verdict}")
if status == 0 and verdict == "EQUIVALENT":
    sys.exit(0)
if status != 1:
    sys.exit(3)
points = {entry["candidate"] for entry in report.get("diagnosis", {}).get("failing", [])}
points |= {entry["candidate"] for entry in report.get("comparison", {}).get("differences", [])}
for point in sorted(points):
    match = re.fullmatch(r"(.*):(data|input)", point)
    if match:
        gate = match.group(1).endswith(".icg") or match.group(2) == "input"
        print(f"differs {match.group(1)}/{'ENA' if gate else 'D'}")
    elif re.fullmatch(r".*\.[A-Za-z_]\w*(\[\d+\])?", point):
        name, pin = point.rsplit(".", 1)
        print(f"differs {name}/{pin}")
    else:
        print(f"differs port:{point}")
sys.exit(1 if points else 3)
EOF
