#!/usr/bin/env python3
# Port slacks of the hand-off constraints against the project's

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Allowed gap between the two readings, in ps
# The hand-off delays are written to 1 fs and the hand-off SPEF is a
# second extraction of the same layout, which moves a slack by a few fs.
TOLERANCE = 0.1


def run_session(timer, side, mode, corner, args, output):
    environment = dict(os.environ, PORTS_SIDE=side, PORTS_MODE=mode, PORTS_CORNER=corner, PORTS_OUT=str(output),
                       RESULTS=str(args.results), HANDOFF=str(args.handoff))
    if side == "handoff":
        environment.pop("PNR_SETUP", None)
    log = output.with_suffix(".log")
    output.unlink(missing_ok=True)
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(timer) + [str(args.script)], env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    if code != 0 or not output.is_file():
        raise RuntimeError(f"the {side} session of {mode} at {corner} stopped with status {code}, see {log}")
    slacks = {}
    for line in output.read_text().splitlines():
        group, direction, check, with_credit, without_credit = line.split("\t")
        slacks[(group, direction, check)] = (with_credit, without_credit)
    return slacks


def number(text):
    return None if text == "none" else float(text.rstrip("*"))


def through_macro(*texts):
    return "*" if any(text.endswith("*") for text in texts) else ""


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the hand-off constraints with the project's.")
    parser.add_argument("--timer", required=True, help="timer command line")
    parser.add_argument("--results", type=pathlib.Path, required=True)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.script = pathlib.Path(__file__).with_name("port_slacks.tcl")
    args.work.mkdir(parents=True, exist_ok=True)

    rows = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                print(f"ports: {mode} at {corner}, the flow's session with the project's constraints", flush=True)
                flow = run_session(args.timer, "flow", mode, corner, args, args.work / f"flow_{mode}_{corner}.tsv")
                print(f"ports: {mode} at {corner}, a session with the hand-off folder alone", flush=True)
                handoff = run_session(args.timer, "handoff", mode, corner, args,
                                      args.work / f"handoff_{mode}_{corner}.tsv")
            except RuntimeError as error:
                failures.append(str(error))
                continue
            if set(flow) != set(handoff):
                failures.append(f"{mode} at {corner}: the two sessions time different port groups")
            for key in sorted(flow):
                group, direction, check = key
                project, project_plain = (number(value) for value in flow[key])
                given = number(handoff.get(key, ("none", "none"))[0])
                if project is None and given is None:
                    continue
                if project is None or given is None or project_plain is None:
                    verdict = "FAIL"
                    failures.append(f"{mode} {corner} {group} {direction} {check}: timed on one side only")
                    rows.append([mode, corner, group, direction, check, flow[key][0], flow[key][1],
                                 handoff.get(key, ("none",))[0], "", verdict])
                    continue
                exact = abs(given - project_plain) <= TOLERANCE
                safe = given <= project + TOLERANCE
                verdict = "ok" if exact and safe else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{mode} {corner} {group} {direction} {check}: hand-off {given:.3f} ps,"
                                    f" project {project:.3f} ps, {project_plain:.3f} ps without credit")
                macro = through_macro(*flow[key], handoff[key][0])
                rows.append([mode, corner, group, direction, check, f"{project:.3f}", f"{project_plain:.3f}",
                             f"{given:.3f}{macro}", f"{given - project:+.3f}", verdict])

    # Write the comparison
    header = ["mode", "corner", "group", "ports", "check", "project", "no_credit", "handoff", "change", "verdict"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["# Worst port slack in ps: the project's constraints in the flow's session, with and",
             "# without clock reconvergence credit, and the hand-off constraints read alone.",
             f"# A group passes when the hand-off slack equals the one without credit within {TOLERANCE} ps",
             "# and is not above the project's. A star marks a path through an SRAM macro, whose",
             "# timing view is typical only, so that slack is an estimate."]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    for line in lines[5:]:
        print(f"ports: {line}")
    for failure in failures:
        print(f"ports: FAIL {failure}")
    if not rows:
        failures.append("no port group was compared")
    print(f"ports: {len(rows) - sum(row[-1] == 'FAIL' for row in rows)} passed, "
          f"{sum(row[-1] == 'FAIL' for row in rows)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
