#!/usr/bin/env python3
# Trellis back end unit test

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import detector  # noqa: E402

LATENCY = 840
BLOCK = 256

SOURCES = [
    "rtl/det_clock_gate.sv",
    "tb/models/icg_cell.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram7_256x32.sv",
    "rtl/det_sram_128x64.sv",
    "rtl/det_sram_256x32.sv",
    "rtl/det_acs.sv",
    "rtl/det_survivor.sv",
    "rtl/det_traceback.sv",
    "rtl/det_sova.sv",
    "rtl/det_reorder.sv",
    "tests/unit/trellis/trellis_top.sv",
    "tests/unit/trellis/trellis_tb.sv",
]


# Branch metric streams

def metrics_random(rng, count):
    return [[rng.randrange(256) for _ in range(16)] for _ in range(count)]


def metrics_extreme(rng, count):
    levels = [0, 0, 1, 127, 128, 254, 255, 255]
    return [[rng.choice(levels) for _ in range(16)] for _ in range(count)]


def metrics_ties(rng, count):
    result = []
    for _ in range(count):
        base = rng.randrange(256)
        result.append([min(255, max(0, base + rng.randrange(-3, 4))) for _ in range(16)])
    return result


def metrics_channel(rng, count, spread=40, noise=30):
    # Costs grow with the distance from a random true path, plus noise
    bits = [rng.randrange(4) for _ in range(count + 1)]
    result = []
    for k in range(count):
        before = bits[k]
        after = bits[k + 1]
        step = []
        for p in range(4):
            for s in range(4):
                distance = bin(p ^ before).count("1") + bin(s ^ after).count("1")
                cost = spread * distance + rng.randrange(noise + 1)
                step.append(max(0, min(255, cost)))
        result.append(step)
    return result


def metrics_prior(rng, count):
    # A cost of 31 on track 0 with otherwise equal metrics
    result = []
    for _ in range(count):
        level = rng.randrange(200)
        step = []
        for p in range(4):
            for s in range(4):
                step.append(min(255, level + (31 if s & 1 else 0)))
        result.append(step)
    return result


MODES = {
    "random": metrics_random,
    "extreme": metrics_extreme,
    "ties": metrics_ties,
    "channel": metrics_channel,
    "prior": metrics_prior,
}


def make_sector(rng, count, gap, mode, bubbles=0.0, bubble_max=3):
    metrics = MODES[mode](rng, count)
    idle = []
    for k in range(count):
        if k == 0:
            idle.append(gap)
        elif bubbles and rng.random() < bubbles:
            idle.append(rng.randrange(1, bubble_max + 1))
        else:
            idle.append(0)
    return {"metrics": metrics, "idle": idle, "gapless": all(i == 0 for i in idle[1:])}


# Cases

def directed_cases(rng):
    cases = []
    lengths = [1, 2, 3, 255, 256, 257, 511, 512, 513, 700]
    sectors = [make_sector(rng, n, 64 + (i % 3) * 37, "channel") for i, n in enumerate(lengths)]
    cases.append(("lengths", sectors))

    sectors = [make_sector(rng, n, 64, mode) for n in (1, 2, 3, 255, 256, 257, 513) for mode in ("random", "extreme")]
    cases.append(("lengths_tight", sectors))

    # Six equal sectors for each last-block length, 64 idle cycles apart
    for rest in (1, 36, 63, 64, 95, 96, 127, 128, 255, 256):
        sectors = [make_sector(rng, 2 * BLOCK + rest, 64, "channel") for _ in range(6)]
        cases.append(("last_block_%d" % rest, sectors))

    # A long sector, then short ones in quick succession
    sectors = [make_sector(rng, 513, 64, "channel")]
    sectors += [make_sector(rng, 1, 64, "random") for _ in range(20)]
    sectors += [make_sector(rng, n, 64, "channel") for n in (2, 255, 256)]
    cases.append(("short_storm", sectors))

    sectors = [make_sector(rng, n, 64, "prior") for n in (1, 17, 300, 600)]
    cases.append(("prior_track0", sectors))

    sectors = [make_sector(rng, n, 64, "ties") for n in (5, 256, 700)]
    cases.append(("ties", sectors))

    sectors = [make_sector(rng, n, 64 + rng.randrange(200), "channel", bubbles=0.02, bubble_max=40) for n in (3, 257, 512, 700, 1500)]
    sectors += [make_sector(rng, n, 64, "random", bubbles=0.3) for n in (255, 513)]
    cases.append(("bubbles", sectors))

    sectors = [make_sector(rng, 600, 64, "channel", bubbles=0.004, bubble_max=2000) for _ in range(3)]
    cases.append(("long_pauses", sectors))
    return cases


def random_case(rng, index):
    sectors = []
    for _ in range(rng.randrange(4, 12)):
        count = rng.choice([1, 2, 3, rng.randrange(1, 64), rng.randrange(1, 600), rng.randrange(200, 2200)])
        gap = rng.choice([64, 64, 65, rng.randrange(64, 300), rng.randrange(64, 1500)])
        mode = rng.choice(list(MODES))
        bubbles = rng.choice([0.0, 0.0, 0.0, 0.01, 0.2])
        sectors.append(make_sector(rng, count, gap, mode, bubbles, rng.choice([1, 3, 50])))
    return ("random_%d" % index, sectors)


# Simulation

def build(build_dir, jobs):
    os.makedirs(build_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-INITIALDLY", "--top-module", "trellis_tb",
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "trellis_sim"]
    command += [os.path.join(ROOT, path) for path in SOURCES]
    log = os.path.join(build_dir, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("build failed, see %s" % log)
        return None
    return os.path.join(build_dir, "obj", "trellis_sim")


def expected_outputs(sectors):
    expect = []
    for sector in sectors:
        count = len(sector["metrics"])
        for k, (bit0, bit1, llr0, llr1) in enumerate(detector.decode_bm(sector["metrics"])):
            expect.append((int(k == 0), int(k == count - 1), bit0, bit1, llr0, llr1))
    return expect


def run_case(binary, work, name, sectors, delay, seed):
    os.makedirs(work, exist_ok=True)
    stim = os.path.join(work, "stim.txt")
    out = os.path.join(work, "out.txt")
    accept = os.path.join(work, "accept.txt")
    with open(stim, "w") as handle:
        for sector in sectors:
            count = len(sector["metrics"])
            for k, step in enumerate(sector["metrics"]):
                value = 0
                for index, metric in enumerate(step):
                    value |= metric << (8 * index)
                handle.write("%d %d %d %032x\n" % (sector["idle"][k], int(k == 0), int(k == count - 1), value))

    # Registers start from random values, so nothing may depend on a power-up state
    command = [binary, "+stim=" + stim, "+out=" + out, "+accept=" + accept, "+delay=%d" % delay,
               "+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    result = subprocess.run(command,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    summary = [line for line in result.stdout.splitlines() if line.startswith("TB ")]
    problems = []
    if result.returncode != 0 or not summary:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        problems.append("simulation failed:\n" + tail)
        return problems, {}
    stats = dict(field.split("=") for field in summary[0].split()[1:])

    accepted = [int(line) for line in open(accept)]
    outputs = []
    for line in open(out):
        fields = [int(x) for x in line.split()]
        outputs.append((fields[0], tuple(fields[1:])))

    expect = expected_outputs(sectors)
    if len(accepted) != len(expect):
        problems.append("accepted %d symbols, expected %d" % (len(accepted), len(expect)))
    if len(outputs) != len(expect):
        problems.append("%d outputs, expected %d" % (len(outputs), len(expect)))
    if int(stats["unknown"]):
        problems.append("%s cycles with an unknown output" % stats["unknown"])
    if int(stats["dirty"]):
        problems.append("%s cycles with out_valid low and other outputs not zero" % stats["dirty"])

    mismatches = 0
    for index, (got, want) in enumerate(zip(outputs, expect)):
        if got[1] != want:
            mismatches += 1
            if mismatches <= 3:
                problems.append("symbol %d: got %s, expected %s" % (index, got[1], want))
    if mismatches:
        problems.append("%d of %d symbols differ" % (mismatches, len(expect)))

    # Check the latency of sectors without gaps
    late = 0
    checked = 0
    index = 0
    for sector in sectors:
        count = len(sector["metrics"])
        if sector["gapless"]:
            for k in range(index, min(index + count, len(outputs), len(accepted))):
                checked += 1
                if outputs[k][0] - accepted[k] != LATENCY - 1:
                    late += 1
                    if late <= 3:
                        problems.append("symbol %d leaves %d cycles after its tap cycle, expected %d"
                                        % (k, outputs[k][0] - accepted[k], LATENCY - 1))
        index += count
    if late:
        problems.append("%d of %d symbols of gapless sectors off the fixed latency" % (late, checked))
    stats["latency_checked"] = checked
    return problems, stats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trellis back end against the reference model.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "trellis"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--random", type=int, default=20, help="number of random cases")
    parser.add_argument("--delay", type=int, action="append", help="cycles from the tap to bm_valid (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    args = parser.parse_args(argv)
    delays = args.delay or [16]

    print("building the simulation in %s" % args.build, flush=True)
    binary = build(args.build, args.jobs)
    if binary is None:
        print("0 passed, 1 failed")
        return 1

    rng = random.Random(args.seed)
    cases = directed_cases(rng)
    cases += [random_case(rng, index) for index in range(args.random)]

    passed = 0
    failed = 0
    for delay in delays:
        for name, sectors in cases:
            label = "%s delay=%d" % (name, delay)
            seed = rng.randrange(1, 1 << 30)
            problems, stats = run_case(binary, os.path.join(args.build, "work"), label, sectors, delay, seed)
            symbols = sum(len(sector["metrics"]) for sector in sectors)
            if problems:
                failed += 1
                print("FAIL %s: %d sectors, %d symbols" % (label, len(sectors), symbols), flush=True)
                for problem in problems:
                    print("  " + problem, flush=True)
            else:
                passed += 1
                print("pass %s: %d sectors, %d symbols, %s on fixed latency, %s stall cycles"
                      % (label, len(sectors), symbols, stats["latency_checked"], stats["stall_cycles"]), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
