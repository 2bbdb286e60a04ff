#!/usr/bin/env bash
# Equivalence check with eqcheck

set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
template=$project/tools/equiv_job.yaml
scan_outputs=(scan_out)

usage() {
  echo "usage: tools/equiv.sh [-k] [-n N_HIDDEN] [-j THREADS] [-b SECONDS] [-o FOLDER] BUILD_FOLDER [NETLIST ...]" >&2
  echo "  NETLIST is a file of BUILD_FOLDER or a path (dplace.v if none is given)" >&2
  echo "  -k keeps scan_out in the comparison, for a netlist that holds it low with scan_en" >&2
  exit 2
}

# Read options
n_hidden=""
threads=3
budget=1800
out_root=$project/build/equiv
while getopts "kn:j:b:o:h" option; do
  case $option in
    k) scan_outputs=() ;;
    n) n_hidden=$OPTARG ;;
    j) threads=$OPTARG ;;
    b) budget=$OPTARG ;;
    o) out_root=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[[ $# -ge 1 ]] || usage
build=$(realpath "$1")
shift
out_root=$(realpath -m "$out_root")

# Find the netlists
# A bare name is a file of the build folder, and any other path is taken
# from the current folder.
names=("$@")
[[ ${#names[@]} -gt 0 ]] || names=(dplace.v)
netlists=()
for name in "${names[@]}"; do
  if [[ $name != */* ]]; then
    netlists+=("$build/$name")
  else
    netlists+=("$(realpath -m "$name")")
  fi
done

fail() {
  echo "equiv: $*"
  echo "equiv: FAIL"
  exit 1
}

# Check the build folder
[[ -d $build ]] || fail "no build folder $build"
[[ -d $build/stages ]] || fail "no stage folder $build/stages"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

# Take N_HIDDEN from the synthesis log
# A value given on the command line has to agree with the log, because the
# reference is built at that value and the netlist at the logged one.
logged=""
if [[ -f $build/logs/synth.log ]]; then
  logged=$(sed -n 's/.* with N_HIDDEN=\([0-9][0-9]*\) .*/\1/p' "$build/logs/synth.log" | head -n 1)
fi
if [[ -z $n_hidden ]]; then
  [[ -n $logged ]] || fail "N_HIDDEN is not in $build/logs/synth.log; give it with -n"
  n_hidden=$logged
elif [[ -n $logged && $logged != "$n_hidden" ]]; then
  fail "N_HIDDEN=$n_hidden, but $build was synthesized with N_HIDDEN=$logged"
fi

# Read the design description
cd "$project"
design_json=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json; print(json.load(open("'$design_json'"))["top"])')
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("'$design_json'"))["files"]))')
clocks=$(python3 -c 'import json; print(", ".join("'\''%s'\''" % c["port"] for c in json.load(open("'$design_json'"))["clocks"]))')
sources=("${sources[@]/#/$project/}")

# Read the libraries of the flow
# The slow corner is read, as synthesis does, and the macros come last.
mapfile -t libraries < <(tclsh <<< "source $project/flow/config.tcl; puts [join [concat \$cell_libs(SS) \$macro_libs] \n]")
[[ ${#libraries[@]} -gt 0 ]] || fail "no libraries from flow/config.tcl"
ref_libraries=()
job_libraries=""
for library in "${libraries[@]}"; do
  [[ -f $library ]] || fail "no library $library"
  library=$(realpath "$library")
  ref_libraries+=(--lib "$library")
  job_libraries+="${job_libraries:+, }'$library'"
done

remove_ports=()
for port in "${scan_outputs[@]}"; do
  remove_ports+=(--remove-port "$port")
done

echo "equiv: $top at N_HIDDEN=$n_hidden from $build, ${#netlists[@]} netlist(s), $threads threads"

# Prove one netlist
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
prove() {
  local netlist=$1
  local name work status started result golden_dropped candidate_dropped wall rss
  name=$(basename "$netlist" .v)
  mkdir -p "$out_root"
  work=$(realpath "$out_root")/n${n_hidden}_$name
  rm -rf "$work"
  mkdir -p "$work/in"
  started=$SECONDS
  echo "equiv: $name: working in $work"

  # Write the reference
  echo "equiv: $name: writing the reference from ${#sources[@]} RTL files"
  if ! (cd "$work" && gatesyn ref --top "$top" -G "N_HIDDEN=$n_hidden" "${ref_libraries[@]}" --threads "$threads" \
      "${remove_ports[@]}" --findings in/ref.findings -o in/ref.v "${sources[@]}") > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log" >&2
    echo "equiv: $name: the reference could not be written"
    return 1
  fi
  grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$work/in/ref.findings" | sed "s/^/equiv: $name: reference finding: /" || true

  # Copy the netlist without the scan outputs
  # Each port is taken off the module header and its declaration becomes a
  # wire, so the chain's last buffers stay but are read by nothing.
  echo "equiv: $name: copying $netlist without ${scan_outputs[*]:-any port}"
  local unconnected
  if ! unconnected=$(python3 - "$netlist" "$work/in/net.v" "${scan_outputs[@]}" <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
end = text.index(");")
header, body = text[:end + 2], text[end + 2:]
for port in ports:
    in_header = 0
    for pattern in (r"(?<=[(,])\s*" + port + r"\s*,\s*", r",\s*" + port + r"\s*(?=\))", r"(?<=\()\s*" + port + r"\s*(?=\))"):
        header, count = re.subn(pattern, "", header)
        in_header += count
    body, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if in_header != 1 or declared != 1:
        sys.exit(f"port {port} found {in_header} times in the header and {declared} times as an output")
open(target, "w").write(header + body)
print(len(re.findall(r"^\s*(?!TIE)\w+\s+\S+\s*\(\s*\)\s*;", body, flags=re.M)))
EOF
  ); then
    echo "equiv: $name: the netlist could not be copied"
    return 1
  fi

  # Copy the stages of synthesis as hints
  if ! cp -r "$build/stages" "$work/in/stages"; then
    echo "equiv: $name: the stage folder could not be copied"
    return 1
  fi

  # Write the job
  if ! sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$job_libraries|" -e "s|@CLOCKS@|$clocks|" \
      -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$template" > "$work/job.yaml"; then
    echo "equiv: $name: the job could not be written"
    return 1
  fi

  # Run the proof
  echo "equiv: $name: running eqcheck (budget ${budget} s)"
  (cd "$work" && eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out" | sed "s/^/equiv: $name: /"
  status=${PIPESTATUS[0]}

  # Judge the result
  # Only exit 0 with a report that says so is a proof. The instances that
  # the checker dropped have to be exactly the cells without connections
  # (taps and fill), or logic went unchecked. A spare tie cell whose output
  # is open has no connection either, but the checker keeps it as a constant.
  local verdict
  verdict=$(python3 - "$work/report.json" "$unconnected" <<'EOF' || true
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("no report")
    sys.exit()
resources = report.get("resources") or {}
dropped = (report.get("counted") or {}).get("instances_dropped", [None, None])
print(report.get("verdict"), dropped[0], dropped[1], resources.get("wall_s"), resources.get("peak_rss_mb"))
for difference in (report.get("comparison") or {}).get("differences", [])[:8]:
    print("difference", json.dumps(difference)[:300])
EOF
  )
  echo "$verdict" | sed -n "s/^difference /equiv: $name: difference /p"
  read -r result golden_dropped candidate_dropped wall rss <<< "$(head -n 1 <<< "$verdict")"
  echo "equiv: $name: eqcheck exit $status, verdict $result, ${wall:-?} s, peak ${rss:-?} MB, $((SECONDS - started)) s in all"

  case $status in
    0) ;;
    1) echo "equiv: $name: not equivalent"; return 1 ;;
    2) echo "equiv: $name: no answer within the budget, which is a failure"; return 1 ;;
    3) echo "equiv: $name: the netlist was refused"; return 1 ;;
    4) echo "equiv: $name: the job, a library or the reference was refused"; return 1 ;;
    *) echo "equiv: $name: eqcheck could not run (exit $status)"; return 1 ;;
  esac
  if [[ $result != EQUIVALENT ]]; then
    echo "equiv: $name: exit 0 but the report says '$result'"
    return 1
  fi
  if [[ $golden_dropped != 0 || $candidate_dropped != "$unconnected" ]]; then
    echo "equiv: $name: dropped $golden_dropped reference and $candidate_dropped netlist instances, but the netlist has $unconnected without connections"
    return 1
  fi
  echo "equiv: $name: proved equal to the RTL"
}

# Prove each netlist
failed=()
for netlist in "${netlists[@]}"; do
  if [[ ! -f $netlist ]]; then
    echo "equiv: no netlist $netlist"
    failed+=("$(basename "$netlist")")
    continue
  fi
  prove "$netlist" || failed+=("$(basename "$netlist")")
done

# Report
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "equiv: FAIL: ${#failed[@]} of ${#netlists[@]} netlist(s) not proved at N_HIDDEN=$n_hidden: ${failed[*]}"
  exit 1
fi
echo "equiv: PASS: ${#netlists[@]} netlist(s) proved equal to the RTL at N_HIDDEN=$n_hidden: ${names[*]}"
