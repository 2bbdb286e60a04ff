#!/usr/bin/env python3
# Network unit test

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import detector  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = [
    os.path.join(ROOT, "rtl", "det_clock_gate.sv"),
    os.path.join(ROOT, "rtl", "det_window.sv"),
    os.path.join(ROOT, "rtl", "det_hidden.sv"),
    os.path.join(ROOT, "rtl", "det_output.sv"),
    os.path.join(HERE, "clock_gate_cell.sv"),
    os.path.join(HERE, "network_tb.sv"),
]
WEIGHT_FIELDS = 205
COVERAGE = ["hidden 0", "hidden inside", "hidden 255", "network 0", "network inside", "network 255", "prior saturation"]


def draw(rng, mode, count):
    if mode == "random":
        return [rng.randint(-32, 31) for _ in range(count)]
    if mode == "max":
        return [31] * count
    if mode == "min":
        return [-32] * count
    if mode == "extreme":
        return [rng.choice((-32, 31)) for _ in range(count)]
    if mode == "small":
        return [rng.randint(-4, 4) for _ in range(count)]
    if mode == "zero":
        return [0] * count
    raise ValueError(mode)


# Build a weight set vector
def make_set(rng, mode):
    fields = draw(rng, mode, WEIGHT_FIELDS)
    bits = 0
    for index, value in enumerate(fields):
        bits |= (value & 63) << (6 * index)
    # Fill the unused top bits, which every unit must ignore
    bits |= rng.getrandbits(50) << 1230
    return bits


# Pack the weight registers for one size
def register_words(set_bits, n_hidden):
    weights = detector.unpack_set(set_bits)
    hidden_word = set_bits & ((1 << (66 * n_hidden)) - 1)
    output_word = 0
    for m in range(16):
        base = 6 * (n_hidden + 1) * m
        for j in range(n_hidden):
            output_word |= (weights["v"][m][j] & 63) << (base + 6 * j)
        output_word |= (weights["c"][m] & 63) << (base + 6 * n_hidden)
    return hidden_word, output_word


# Directed sectors: weights, samples of each reader, priors of each track, length
DIRECTED = [
    ("max", "max", "max", "min", "min", 5),
    ("min", "min", "min", "min", "min", 5),
    ("min", "max", "max", "max", "max", 5),
    ("max", "min", "min", "zero", "zero", 5),
    ("max", "extreme", "extreme", "extreme", "extreme", 40),
    ("min", "extreme", "extreme", "extreme", "extreme", 40),
    ("zero", "random", "random", "min", "max", 8),
    ("random", "max", "min", "random", "random", 1),
    ("random", "min", "max", "random", "random", 2),
]
WEIGHT_MODES = ["random", "random", "random", "small", "max", "min", "extreme", "zero"]
SAMPLE_MODES = ["random", "random", "small", "max", "min", "extreme"]
PRIOR_MODES = ["zero", "random", "random", "min", "max", "extreme"]


def plan_sectors(rng, sectors):
    plan = []
    for number in range(sectors):
        if number < len(DIRECTED):
            weights, sample0, sample1, prior0, prior1, count = DIRECTED[number]
            plan.append({"weights": weights, "modes": (sample0, sample1, prior0, prior1), "count": count,
                         "gap": 0.0, "turnaround": "drain", "cut": False})
            continue
        count = rng.randint(1, 5) if rng.random() < 0.3 else rng.randint(6, 300)
        cut = rng.random() < 0.05
        # A reset must not reach the previous sector, so a cut sector starts after a full drain
        turnaround = rng.choice(("drain", "drain", "exact") if cut else ("drain", "drain", "exact", "short"))
        plan.append({
            "weights": rng.choice(WEIGHT_MODES),
            "modes": (rng.choice(SAMPLE_MODES), rng.choice(SAMPLE_MODES),
                      rng.choice(PRIOR_MODES), rng.choice(PRIOR_MODES)),
            "count": count,
            "gap": rng.choice((0.0, 0.0, 0.1, 0.5)),
            "turnaround": turnaround,
            "cut": cut,
        })
    return plan


# Write the stimulus and the expected sectors
def make_stimulus(rng, n_hidden, sectors, path):
    expected = []
    resets = 0
    idle = "C 0 0 0 0 0 0 0\n"
    set_bits = None
    with open(path, "w") as out:
        for spec in plan_sectors(rng, sectors):
            # Load the sector's weights within the gap before it
            if set_bits is None or spec["turnaround"] != "short":
                set_bits = make_set(rng, spec["weights"])
                hidden_word, output_word = register_words(set_bits, n_hidden)
                if spec["turnaround"] == "exact":
                    out.write(idle * 20)
                    out.write("A %x %x\n" % (hidden_word, output_word))
                    out.write(idle * 44)
                else:
                    out.write("W %x %x\n" % (hidden_word, output_word))
                    out.write(idle * 64)
            else:
                out.write(idle * rng.randint(2, 10))

            # Send the symbols with random gaps
            count = spec["count"]
            samples0, samples1, priors0, priors1 = (draw(rng, mode, count) for mode in spec["modes"])
            sent = rng.randint(1, count) if spec["cut"] else count
            for k in range(sent):
                while rng.random() < spec["gap"]:
                    out.write("C 0 %x %x %x %x %x %x\n" % tuple(rng.getrandbits(6) for _ in range(6)))
                out.write("C 1 %x %x %x %x %x %x\n" % (
                    int(k == 0), int(k == count - 1),
                    samples0[k] & 63, samples1[k] & 63, priors0[k] & 63, priors1[k] & 63))
            expected.append({
                "set": set_bits, "cut": spec["cut"], "sent": sent,
                "samples0": samples0, "samples1": samples1,
                "priors0": priors0, "priors1": priors1,
            })

            # Interrupt the sector with a reset
            if spec["cut"]:
                resets += 1
                out.write(idle * rng.randint(0, 12))
                out.write("R %d\n" % rng.randint(1, 4))
    return expected, resets


# Split the result file into streams
def read_streams(path):
    streams = {"X": [], "H": [], "B": []}
    with open(path) as result:
        for line in result:
            words = line.split()
            if not words:
                continue
            if words[0] == "R":
                for beats in streams.values():
                    beats.append(None)
                continue
            streams[words[0]].append(words[1:])
    return streams


def expected_beats(sector, n_hidden, coverage):
    weights = detector.unpack_set(sector["set"])
    samples0 = sector["samples0"]
    samples1 = sector["samples1"]
    priors0 = sector["priors0"]
    priors1 = sector["priors1"]
    metrics = detector.branch_metrics(weights, n_hidden, samples0, samples1, priors0, priors1)
    beats = {"X": [], "H": [], "B": []}
    for k in range(len(samples0)):
        x = detector.window(samples0, samples1, k)
        h = detector.hidden_layer(weights, n_hidden, x)
        n = detector.output_layer(weights, n_hidden, h)
        count_limits(coverage, h, n, metrics[k])
        window_word = sum((value & 63) << (6 * i) for i, value in enumerate(x))
        hidden_word = sum(value << (8 * j) for j, value in enumerate(h))
        metric_word = sum(value << (8 * m) for m, value in enumerate(metrics[k]))
        prior0 = priors0[k] & 63
        prior1 = priors1[k] & 63
        beats["X"].append((window_word, prior0, prior1))
        beats["H"].append((hidden_word, prior0, prior1))
        beats["B"].append((metric_word,))
    return beats


# Count values at the limits of each saturation
def count_limits(coverage, h, n, metrics):
    for value in h:
        coverage["hidden 0" if value == 0 else "hidden 255" if value == 255 else "hidden inside"] += 1
    for value in n:
        coverage["network 0" if value == 0 else "network 255" if value == 255 else "network inside"] += 1
    for m, value in enumerate(metrics):
        if value == 255 and n[m] < 255:
            coverage["prior saturation"] += 1


def describe(kind, actual, wanted):
    return "%s got %s want %s" % (kind, " ".join("%x" % v for v in actual), " ".join("%x" % v for v in wanted))


# Compare every beat of every stream
def check(expected, streams, n_hidden, coverage):
    passed = 0
    failed = 0
    position = {kind: 0 for kind in streams}
    for number, sector in enumerate(expected):
        wanted = expected_beats(sector, n_hidden, coverage)
        faults = []
        for kind, beats in streams.items():
            length = len(sector["samples0"])
            index = position[kind]
            k = 0
            while True:
                if sector["cut"]:
                    if index >= len(beats):
                        faults.append("%s stream ends inside the cut sector" % kind)
                        break
                    if beats[index] is None:
                        index += 1
                        break
                elif k == length:
                    break
                if index >= len(beats) or beats[index] is None:
                    faults.append("%s stream has %d of %d beats" % (kind, k, length))
                    break
                if k >= sector["sent"]:
                    faults.append("%s stream has beats past the symbols sent" % kind)
                    break
                words = beats[index]
                try:
                    sos = int(words[0])
                    eos = int(words[1])
                    values = tuple(int(word, 16) for word in words[2:])
                except ValueError:
                    faults.append("%s beat %d: unknown value in %s" % (kind, k, " ".join(words)))
                    index += 1
                    k += 1
                    continue
                if sos != int(k == 0) or eos != int(k == length - 1):
                    faults.append("%s beat %d: sos %d eos %d" % (kind, k, sos, eos))
                if values != wanted[kind][k]:
                    faults.append("%s beat %d: %s" % (kind, k, describe(kind, values, wanted[kind][k])))
                index += 1
                k += 1
            position[kind] = index
        if faults:
            failed += 1
            print("FAIL sector %d (%d symbols%s):" % (number, len(sector["samples0"]), ", cut by reset" if sector["cut"] else ""))
            for fault in faults[:6]:
                print("  " + fault)
        else:
            passed += 1
    for kind, beats in streams.items():
        if position[kind] != len(beats):
            failed += 1
            print("FAIL %s stream has %d beats after the last sector" % (kind, len(beats) - position[kind]))
    return passed, failed


# Build the two-state binary
# Registers start from random values, so that a register without a reset
# cannot pass the test by starting at zero.
def build(n_hidden, build_dir, jobs):
    folder = os.path.join(build_dir, "n%d" % n_hidden)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-Wall", "-Wno-DECLFILENAME", "--x-initial", "unique",
        "--top-module", "network_tb", "-GN_HIDDEN=%d" % n_hidden,
        "-Mdir", folder, "-o", "network_tb",
    ] + SOURCES
    print("build N_HIDDEN=%d" % n_hidden, flush=True)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        print(done.stdout)
        return None
    return os.path.join(folder, "network_tb")


# Form the simulation command
# The four-state simulator is named by FOUR_STATE_SIM, which holds the command
# that compiles and runs a testbench at once. It takes the usual top, parameter,
# time scale and plusarg options.
def simulation(args, n_hidden, seed, stimulus, result):
    plusargs = ["+stimulus=" + stimulus, "+result=" + result]
    if args.four_state:
        prefix = os.environ.get("FOUR_STATE_SIM", "").split()
        if not prefix:
            print("FAIL four-state run: FOUR_STATE_SIM names no simulator")
            return None
        print("simulate N_HIDDEN=%d in four states" % n_hidden, flush=True)
        return prefix + ["--timescale", "1ns/1ps", "--top", "network_tb", "-GN_HIDDEN=%d" % n_hidden] + SOURCES + plusargs
    binary = build(n_hidden, args.build_dir, args.jobs)
    if binary is None:
        return None
    return [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed] + plusargs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sizes", type=int, nargs="+", default=[3, 6, 7])
    parser.add_argument("--sectors", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "network"))
    parser.add_argument("--four-state", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.build_dir, exist_ok=True)
    passed = 0
    failed = 0
    for n_hidden in args.sizes:
        seed = args.seed * 100 + n_hidden
        rng = random.Random(seed)
        stimulus = os.path.join(args.build_dir, "stimulus_n%d.txt" % n_hidden)
        result = os.path.join(args.build_dir, "result_n%d.txt" % n_hidden)
        command = simulation(args, n_hidden, seed, stimulus, result)
        if command is None:
            print("FAIL build N_HIDDEN=%d" % n_hidden)
            failed += 1
            continue
        expected, resets = make_stimulus(rng, n_hidden, args.sectors, stimulus)
        symbols = sum(sector["sent"] for sector in expected)
        print("run N_HIDDEN=%d: %d sectors, %d symbols, %d resets" % (n_hidden, len(expected), symbols, resets), flush=True)
        if os.path.exists(result):
            os.remove(result)
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(done.stdout.rstrip())
        summary = re.search(r"cycles, (\d+) errors", done.stdout)
        if done.returncode != 0 or summary is None or int(summary.group(1)) != 0 or not os.path.exists(result):
            print("FAIL simulation N_HIDDEN=%d" % n_hidden)
            failed += 1
        unknowns = re.search(r"(\d+) beats checked for unknown values", done.stdout)
        if unknowns is None or int(unknowns.group(1)) == 0:
            print("FAIL N_HIDDEN=%d: no beat was checked for unknown values" % n_hidden)
            failed += 1
        coverage = dict.fromkeys(COVERAGE, 0)
        size_passed, size_failed = check(expected, read_streams(result), n_hidden, coverage) if os.path.exists(result) else (0, 1)
        print("limits reached: " + ", ".join("%s %d" % item for item in coverage.items()))
        missed = [name for name, hits in coverage.items() if hits == 0]
        if missed:
            print("FAIL N_HIDDEN=%d never reached: %s" % (n_hidden, ", ".join(missed)))
            size_failed += 1
        print("N_HIDDEN=%d: %d sectors passed, %d failed" % (n_hidden, size_passed, size_failed), flush=True)
        passed += size_passed
        failed += size_failed
    print("sectors: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
