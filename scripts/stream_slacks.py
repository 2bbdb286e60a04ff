#!/usr/bin/env python3
# Stream port slacks by endpoint

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

from generated import table

# Stages and the checks judged on each
# Hold is repaired only once the clock tree is built, so the first
# placement's hold slacks are printed but not judged.
STAGES = (
    ("dplace", "first placement, ideal clocks, placement parasitics", ("setup",)),
    ("final", "final layout, propagated clocks, extracted parasitics", ("setup", "hold")),
)
CHECKS = (("setup", "SS"), ("hold", "FF"))
WATCHED = ("in_valid", "in_sos")


class SessionError(Exception):
    pass


def say(text):
    print(f"slacks: {text}", flush=True)


def run_session(args, stage, corner):
    output = args.work / f"{stage}_{corner}.tsv"
    log = output.with_suffix(".log")
    output.unlink(missing_ok=True)
    environment = dict(os.environ, RESULTS=str(args.results), SLACKS_STAGE=stage, SLACKS_CORNER=corner,
                       SLACKS_SDC=str(args.sdc), SLACKS_OUT=str(output))
    say(f"{stage} at {corner}, log in {log}")
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(args.timer) + [str(args.script)], env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    if code != 0 or not output.is_file():
        raise SessionError(f"the {stage} session at {corner} stopped with status {code}, see {log}")
    records = []
    for number, line in enumerate(output.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            records.append(fields)
        elif fields[0] in ("setup", "hold") and len(fields) == 6:
            try:
                float(fields[4])
            except ValueError:
                raise SessionError(f"{output}:{number}: the slack is not a number: {line}")
            records.append(fields)
        else:
            raise SessionError(f"{output}:{number}: line not understood: {line}")
    return records


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def judge_stage(args, stage, title, judged):
    ports = {}
    rows = {}
    for check, corner in CHECKS:
        for record in run_session(args, stage, corner):
            if record[0] == "port":
                ports[record[2]] = record[1]
                continue
            kind, direction, port, endpoint, slack, gate = record
            if kind != check:
                continue
            row = rows.setdefault((port, endpoint), {"direction": direction, "gate": False})
            row[check] = float(slack)
            row["gate"] = row["gate"] or gate == "1"

    failures = []
    for port in sorted(ports):
        if not any(key[0] == port for key in rows):
            failures.append(f"{stage}: {port} reaches no timed endpoint")
    lines = []
    for (port, endpoint), row in sorted(rows.items()):
        verdict = "ok"
        for check, corner in CHECKS:
            value = row.get(check)
            if check not in judged:
                continue
            if value is None:
                failures.append(f"{stage}: {port} to {endpoint} has no {check} path at {corner}")
                verdict = "FAIL"
            elif value < 0:
                failures.append(f"{stage}: {port} to {endpoint} misses {check} at {corner} by {-value:.1f} ps")
                verdict = "FAIL"
        lines.append([port, row["direction"], endpoint + (" (clock gate)" if row["gate"] else ""),
                      slack_text(row.get("setup")), slack_text(row.get("hold")), verdict])

    # Write and print the table
    text = [f"Stream port slacks by endpoint, {title}, {args.sdc}, judged on {' and '.join(judged)}", ""]
    text += table(["Port", "Direction", "Endpoint", "Setup SS (ps)", "Hold FF (ps)", "Verdict"], lines)
    output = args.work / f"{stage}.txt"
    output.write_text("\n".join(text) + "\n")
    print("\n".join(text), flush=True)
    say(f"{stage}: {len(ports)} stream ports, {len(lines)} endpoints, table in {output}")

    # Name the clock gate enables behind in_valid and in_sos
    for port in WATCHED:
        if port not in ports:
            failures.append(f"{stage}: no port {port}")
            continue
        enables = [f"{endpoint} ({slack_text(row.get('setup'))} ps)" for (name, endpoint), row in sorted(rows.items())
                   if name == port and row["gate"]]
        say(f"{stage}: {port} reaches {len(enables)} clock gate enables: {', '.join(enables) or 'none'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time every stream port to its endpoints at placement and at the end.")
    parser.add_argument("--timer", required=True, help="timer command line")
    parser.add_argument("--results", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.script = pathlib.Path(__file__).with_name("stream_slacks.tcl")
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    for stage, title, judged in STAGES:
        try:
            failures += judge_stage(args, stage, title, judged)
        except (SessionError, OSError) as error:
            failures.append(str(error))
    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
