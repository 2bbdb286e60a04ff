# Schedule cycle model

import argparse
import os
import subprocess
import sys
import time

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
BUILD = os.path.join(ROOT, "build", "model")
CORE = os.path.join(BUILD, "schedule_core")
DOC = os.path.join(ROOT, "doc", "schedule_results.rst")
THREADS = 4
MIN_GAP = 64
MAX_GAP = 300
MAX_COUNT = 1024

OFFSETS = {"latency": 840, "write_offset": 16, "read_offset": 6, "out_offset": 4, "release_delay": 2,
           "prefetch": 2}

FIELDS = ["stalls", "stall_cycles", "stall_bank", "stall_list", "violations", "max_latency",
          "max_list", "min_slack", "min_read_margin", "first_violation"]


def log(text):
    print(text, flush=True)


def build_core():
    subprocess.run(["make", "-s", "-C", MODEL, "BUILD=" + BUILD], check=True)


def core_options(params):
    names = {"latency": "--latency", "write_offset": "--write-offset", "read_offset": "--read-offset",
             "out_offset": "--out-offset", "release_delay": "--release-delay", "prefetch": "--prefetch"}
    return ["%s=%d" % (names[key], value) for key, value in params.items()]


# Single sequences

def sequence_text(sectors):
    lines = []
    for sector in sectors:
        count, gap = sector[0], sector[1]
        holes = sector[2] if len(sector) > 2 else []
        lines.append(" ".join([str(count), str(gap)] + ["%d:%d" % hole for hole in holes]))
    return "\n".join(lines) + "\n"


def run_sequence(sectors, params=OFFSETS, trace=None):
    command = [CORE, "run"] + core_options(params)
    if trace:
        command.append("--trace=" + trace)
    output = subprocess.run(command, input=sequence_text(sectors), capture_output=True, text=True,
                            check=True).stdout
    result = {"violation": {}, "sector": []}
    for line in output.splitlines():
        words = line.split()
        if words[0] == "violation":
            result["violation"][words[1]] = (int(words[3]), int(words[5]), int(words[7]))
        elif words[0] == "sector":
            values = dict(zip(words[2::2], map(int, words[3::2])))
            values["latency_max"] = int(words[-1])
            values["latency_min"] = int(words[-2])
            result["sector"].append(values)
        elif words[0] == "latency":
            result["latency"] = (int(words[1]), int(words[2]))
        else:
            for key, value in zip(words[::2], words[1::2]):
                result[key] = int(value)
    if len(result["sector"]) != len(sectors):
        raise RuntimeError("cycle model returned %d sectors of %d" % (len(result["sector"]), len(sectors)))
    return result


# Sweeps

def run_points(arguments, params=OFFSETS):
    command = [CORE] + arguments + core_options(params) + ["--threads=%d" % THREADS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    points = []
    for line in output.splitlines():
        words = line.split()
        label = words[:-len(FIELDS)]
        values = dict(zip(FIELDS, [int(word) for word in words[-len(FIELDS):-1]] + [words[-1]]))
        points.append((label, values))
    if not points:
        raise RuntimeError("cycle model printed no points for %s" % " ".join(arguments))
    return points


def equal_sweep(params=OFFSETS):
    points = run_points(["sweep", "1", str(MAX_COUNT), str(MIN_GAP), str(MAX_GAP)], params)
    expected = MAX_COUNT * (MAX_GAP - MIN_GAP + 1)
    if len(points) != expected:
        raise RuntimeError("equal sweep returned %d points of %d" % (len(points), expected))
    summary = {"points": len(points), "stalled": [], "violations": {}, "max_latency": 0,
               "max_list": 0, "min_slack": None, "min_read_margin": None, "list_stalls": 0}
    for label, values in points:
        count, gap = int(label[1]), int(label[2])
        summary["list_stalls"] += values["stall_list"]
        if values["stalls"]:
            summary["stalled"].append((count, gap))
        if values["violations"]:
            summary["violations"].setdefault(values["first_violation"], []).append((count, gap))
        summary["max_latency"] = max(summary["max_latency"], values["max_latency"])
        summary["max_list"] = max(summary["max_list"], values["max_list"])
        for key in ("min_slack", "min_read_margin"):
            if summary[key] is None or values[key] < summary[key]:
                summary[key] = values[key]
    stalled_counts = [count for count, _ in summary["stalled"]]
    summary["stall_free"] = max(stalled_counts) + 1 if stalled_counts else 1
    return summary


def mixed_sweep(gaps, first_lo, count_hi):
    # One sector of length P, then five of length n, all at the same gap
    stalls = []
    violations = []
    list_stalls = 0
    for gap in gaps:
        points = run_points(["mixed", str(first_lo), str(MAX_COUNT), "1", str(count_hi), str(gap), str(gap),
                             "--repeat=5"])
        for label, values in points:
            first, count = int(label[0]), int(label[1])
            list_stalls += values["stall_list"]
            if values["stalls"]:
                stalls.append((first, count, gap))
            if values["violations"]:
                violations.append((first, count, gap, values["first_violation"]))
    return stalls, violations, list_stalls


def random_mixes(count_lo, sequences, seed):
    points = run_points(["random", str(count_lo), "1300", str(MIN_GAP), str(MAX_GAP), str(sequences),
                         "seed=%d" % seed, "--repeat=12"])
    stalled = sum(1 for _, values in points if values["stalls"])
    violating = sum(1 for _, values in points if values["violations"])
    list_stalls = sum(values["stall_list"] for _, values in points)
    return len(points), stalled, violating, list_stalls


# Directed sequences

def directed_sequences():
    return [
        ("513, twenty of 1, then 2, 255 and 256, gap 64",
         [(513, 0)] + [(1, 64)] * 20 + [(2, 64), (255, 64), (256, 64)]),
        ("513, then ten of 1, gap 65",
         [(513, 0)] + [(1, 65)] * 10),
        ("36,900 then six of 548, gap 64",
         [(36900, 0)] + [(548, 64)] * 6),
        ("300, hole of 100, 212 more, then 512",
         [(512, 0, [(299, 100)]), (512, 64)]),
        ("255, hole of 100 at the block end, 257 more, then 512",
         [(512, 0, [(254, 100)]), (512, 64)]),
        ("1,000 with holes of 1 after every 100, then 600",
         [(1000, 0, [(k, 1) for k in range(99, 999, 100)]), (600, 64)]),
        ("700 with a hole of 2,000 in the last block, then 300",
         [(700, 0, [(600, 2000)]), (300, 64)]),
        ("2,000 with holes of 300 and 700, then 2,000",
         [(2000, 0, [(500, 300), (1300, 700)]), (2000, 64)]),
    ]


def latency_margin(slack):
    # Start from the slack of R and step up until the whole sweep is clean
    latency = OFFSETS["latency"] - slack
    while True:
        clean = equal_sweep(dict(OFFSETS, latency=latency))
        if not clean["violations"]:
            break
        latency += 1
    below = equal_sweep(dict(OFFSETS, latency=latency - 1))
    return latency, clean, below


# Report

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def violation_text(violations):
    if not violations:
        return "none"
    return ", ".join("%s %d" % (name, entry[0]) for name, entry in sorted(violations.items()))


def write_doc(results):
    equal = results["equal"]
    smallest, clean, below = results["margin"]
    mixed_stalls, mixed_violations, mixed_free, mixed_gaps, mixed_list_stalls = results["mixed"]
    random_total, random_stalled, random_violating, random_list_stalls = results["random"]
    list_stalls = equal["list_stalls"] + mixed_list_stalls + random_list_stalls
    list_stalls += sum(result["stall_list"] for _, result in results["directed"])
    largest_list = max([equal["max_list"]] + [result["max_list"] for _, result in results["directed"]])

    lines = []
    lines.append("Schedule results")
    lines.append("================")
    lines.append("")
    lines.append(
        "These figures come from the cycle model of the survivor and reorder schedule "
        "(``model/schedule.py``), which runs the Schedule and Output timing sections of the "
        "specification cycle by cycle. You regenerate this page with "
        "``python3 model/schedule.py --doc``, which took %d s on %d threads for the run shown here."
        % (results["seconds"], THREADS))
    lines.append("")
    lines.append("Model settings")
    lines.append("--------------")
    lines.append("")
    lines.append(
        "The pipeline offsets are parameters of the model. The run used the values below. A symbol "
        "takes its sector's next reorder position when it is accepted, the reader keeps a prefetch "
        "buffer of two words, and it reads only in a cycle in which its bank is not written. The "
        "model takes the output start rule with *R* counted at the ports, that is the cycle after the "
        "block's lowest word is written plus the read-to-output offset.")
    lines.append("")
    lines.append(table(["Parameter", "Cycles"], [
        ["``LATENCY``", OFFSETS["latency"]],
        ["Acceptance to survivor write of a step", OFFSETS["write_offset"]],
        ["Survivor read to reorder write", OFFSETS["read_offset"]],
        ["Reorder read to ``out_*``", OFFSETS["out_offset"]],
        ["Last read of a pass to the first symbol in the bank that it frees",
         OFFSETS["release_delay"]],
    ]))
    lines.append("")
    lines.append(
        "In every run the model checks each cycle that no reorder bank is read and written in one "
        "cycle, that no unread step is overwritten, that a survivor bank is read only by the one "
        "running pass and only after its block is complete, that a block inside a sector always finds "
        "its bank and a block-list entry free, that each step is read before it is due on ``out_*``, "
        "that the steps leave once and in order, and that every step of a sector without ``in_valid`` "
        "gaps leaves exactly ``LATENCY`` cycles after it was accepted.")
    lines.append("")

    lines.append("Equal sectors")
    lines.append("-------------")
    lines.append("")
    lines.append(
        "The sweep runs six equal sectors for every length from 1 to 1,024 and every gap from 64 to 300 "
        "idle cycles, %s points in all." % format(equal["points"], ","))
    lines.append("")
    lines.append(table(["Result", "Value"], [
        ["Points that stall at ``in_sos``", len(equal["stalled"])],
        ["Points with a violation", sum(len(v) for v in equal["violations"].values())],
        ["Stall-free length of equal sectors", equal["stall_free"]],
        ["Worst latency (cycles)", equal["max_latency"]],
        ["Largest block-list occupancy", equal["max_list"]],
        ["Smallest slack of *R* against ``A + LATENCY`` (cycles)", equal["min_slack"]],
    ]))
    lines.append("")
    lines.append(
        "Equal sectors never stall, so their stall-free length is 1. Every block but the last of a "
        "sector is decoded by the pass that starts one cycle after the next block is complete, and its "
        "*R* comes %d cycles before ``A + LATENCY``. When a final pass follows at once and writes the "
        "bank that the reader needs, the first read slips by one cycle, so the reader uses one more "
        "cycle of that margin. The same sweep at lower latencies finds the smallest that works:"
        % equal["min_slack"])
    lines.append("")
    count_violations = lambda summary: sum(len(points) for points in summary["violations"].values())
    lines.append(table(["``LATENCY``", "Points with a violation", "Violations"], [
        [OFFSETS["latency"], count_violations(equal), ", ".join(sorted(equal["violations"])) or "none"],
        [smallest, count_violations(clean), ", ".join(sorted(clean["violations"])) or "none"],
        [smallest - 1, format(count_violations(below), ","), ", ".join(sorted(below["violations"])) or "none"],
    ]))
    lines.append("")
    lines.append(
        "``LATENCY`` = %d therefore leaves %d cycles of slack with these offsets. Deeper pipelines "
        "found at timing closure must fit in it, and you rerun the model with the new offsets to check."
        % (OFFSETS["latency"], OFFSETS["latency"] - smallest))
    lines.append("")

    lines.append("Mixed sectors")
    lines.append("-------------")
    lines.append("")
    lines.append(
        "A long sector followed closely by short ones does stall, because its last two blocks keep "
        "their banks until its final pass ends, and a freed bank takes a new sector's first symbol "
        "only %d cycles after that pass's last read. The mixed sweep runs one sector of every length P from "
        "1 to 1,024 followed by five sectors of every length n from 1 to 1,024, at a gap of 64, and "
        "repeats lengths up to 400 after P of 257 and more at the gaps %s."
        % (OFFSETS["release_delay"], ", ".join(str(gap) for gap in mixed_gaps)))
    lines.append("")
    if mixed_stalls:
        worst = max(mixed_stalls, key=lambda entry: min(entry[0], entry[1]))
        longest = max(entry[1] for entry in mixed_stalls)
        lines.append(table(["Result", "Value"], [
            ["Points that stall", format(len(mixed_stalls), ",")],
            ["Points with a violation", len(mixed_violations)],
            ["Longest follower that stalls", longest],
            ["Shortest leading sector that causes a stall", min(entry[0] for entry in mixed_stalls)],
            ["Stall with both lengths largest", "P = %d, n = %d, gap %d" % worst],
            ["Stall-free length of any mix", mixed_free],
        ]))
    lines.append("")
    lines.append(
        "No run in which every sector had at least %d symbols stalled, so %d is the stall-free length "
        "that these runs support for any mix. As a further check, %s random sequences of twelve sectors with "
        "lengths from %d to 1,300 and gaps from 64 to 300 gave %d stalls and %d violations."
        % (mixed_free, mixed_free, format(random_total, ","), mixed_free, random_stalled, random_violating))
    lines.append("")

    lines.append("Directed sequences")
    lines.append("------------------")
    lines.append("")
    lines.append(
        "The gap of a sector is the number of idle cycles before its ``in_sos`` symbol, and a hole is a "
        "run of cycles with ``in_valid`` low inside a sector.")
    lines.append("")
    rows = []
    for name, result in results["directed"]:
        stalled = [index for index, sector in enumerate(result["sector"]) if sector["stall"]]
        stall_text = ", ".join("%d (%d)" % (index, result["sector"][index]["stall"]) for index in stalled)
        rows.append([name, stall_text or "none", "%d to %d" % result["latency"], result["max_list"],
                     violation_text(result["violation"])])
    lines.append(table(["Sequence", "Stalled sector (cycles)", "Latency", "Blocks listed", "Violations"], rows))
    lines.append("")
    lines.append(
        "In the first sequence sectors 2 and 3 wait because all four survivor banks are held. The long "
        "sector's blocks wait for its two passes, and the first short sector's block waits behind them "
        "in the pass queue. Every stall in this page's runs came from a survivor bank. The block list "
        "held at most %d blocks and caused %d stalls. The reorder buffer takes the turnaround of the "
        "36,900-symbol sector without a conflict, because the banks alternate by word."
        % (largest_list, list_stalls))
    lines.append("")
    lines.append(
        "With holes, a block is decoded only after the next block of its sector is complete, so its "
        "output waits for *R* and the latency exceeds ``LATENCY``. Its steps still leave one a cycle, so "
        "the steps after a hole leave fewer than ``LATENCY`` cycles after they were accepted. The sector "
        "after it is on time again, and the order holds in every run.")
    lines.append("")

    with open(DOC, "w") as handle:
        handle.write("\n".join(lines))
    log("wrote %s" % DOC)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the schedule cycle model.")
    parser.add_argument("--doc", action="store_true", help="run everything and write the results page")
    parser.add_argument("--sequence", help="file of sectors (count gap [after:idle ...]) to run alone")
    parser.add_argument("--trace", help="per-event trace file for --sequence")
    args = parser.parse_args(argv)

    build_core()
    if args.sequence:
        sectors = []
        with open(args.sequence) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words:
                    holes = [tuple(map(int, word.split(":"))) for word in words[2:]]
                    sectors.append((int(words[0]), int(words[1]), holes))
        result = run_sequence(sectors, trace=args.trace)
        for index, sector in enumerate(result["sector"]):
            log("sector %d: %s" % (index, sector))
        log("latency %d to %d, block list %d, stalls %d, violations %s"
            % (result["latency"] + (result["max_list"], result["stalls"], violation_text(result["violation"]))))
        return 1 if result["violation"] else 0

    started = time.time()
    results = {}

    log("equal sweep: lengths 1 to %d, gaps %d to %d" % (MAX_COUNT, MIN_GAP, MAX_GAP))
    equal = equal_sweep()
    results["equal"] = equal
    log("  %d points, %d stalled, violations %s, stall-free length %d, worst latency %d, list %d, slack %d"
        % (equal["points"], len(equal["stalled"]), sorted(equal["violations"]) or "none",
           equal["stall_free"], equal["max_latency"], equal["max_list"], equal["min_slack"]))

    log("smallest workable latency")
    smallest, clean, below = latency_margin(equal["min_slack"])
    results["margin"] = (smallest, clean, below)
    log("  LATENCY %d: violations %s; LATENCY %d: violations %s"
        % (smallest, sorted(clean["violations"]) or "none", smallest - 1,
           sorted(below["violations"]) or "none"))

    mixed_gaps = [65, 80, 96, 128, 160, 200, 256, 300]
    log("mixed sweep at gap 64")
    stalls, violations, list_stalls = mixed_sweep([MIN_GAP], 1, MAX_COUNT)
    log("mixed sweep at gaps %s" % mixed_gaps)
    more_stalls, more_violations, more_list_stalls = mixed_sweep(mixed_gaps, 257, 400)
    stalls += more_stalls
    violations += more_violations
    list_stalls += more_list_stalls
    mixed_free = max(min(first, count) for first, count, _ in stalls) + 1 if stalls else 1
    results["mixed"] = (stalls, violations, mixed_free, mixed_gaps, list_stalls)
    log("  %d stalled points, %d with violations, %d stalls on the block list, stall-free length of any mix %d"
        % (len(stalls), len(violations), list_stalls, mixed_free))

    log("random mixes from length %d" % mixed_free)
    results["random"] = random_mixes(mixed_free, 20000, 7)
    log("  %d sequences, %d stalled, %d with violations, %d stalls on the block list" % results["random"])

    results["directed"] = []
    for name, sectors in directed_sequences():
        result = run_sequence(sectors)
        results["directed"].append((name, result))
        log("directed %s: stalls %d, latency %d to %d, list %d, violations %s"
            % (name, result["stalls"], result["latency"][0], result["latency"][1], result["max_list"],
               violation_text(result["violation"])))

    results["seconds"] = int(round(time.time() - started))
    failed = bool(equal["violations"] or violations or results["random"][2])
    failed |= any(result["violation"] for _, result in results["directed"])
    if args.doc:
        write_doc(results)
    log("schedule %s in %d s" % ("FAILED" if failed else "passed", results["seconds"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
