# Test case generator

import argparse
import multiprocessing
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import detector  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MAX_SYMBOLS = 60000
SEED = 20240611

# Channel of each fitted set: taps of the own track, inter-track coupling,
# gain in sample units and noise deviation.
CHANNELS = [
    ((1.00, 0.50, 0.10), 0.20, 11.0, 2.0),
    ((1.00, 0.60, 0.15), 0.25, 11.0, 2.8),
    ((1.00, 0.40, 0.05), 0.15, 12.0, 1.5),
    ((1.00, 0.70, 0.20), 0.30, 10.0, 3.2),
    ((1.00, 0.50, 0.00), 0.10, 12.0, 3.6),
    ((1.00, 0.55, 0.12), 0.35, 10.5, 2.4),
    ((1.00, 0.45, 0.08), 0.20, 11.5, 4.2),
    ((1.00, 0.65, 0.18), 0.22, 10.0, 1.8),
]


def empty_set():
    return {
        "w": [[0] * 10 for _ in range(7)],
        "a": [0] * 7,
        "v": [[0] * 7 for _ in range(16)],
        "c": [0] * 16,
    }


# Channel model

def channel_symbols(rng, count, channel):
    taps, coupling, gain, sigma = channel
    bits = [[rng.getrandbits(1) for _ in range(count)] for _ in range(2)]

    def level(track, k):
        return 1 - 2 * bits[track][k] if k >= 0 else 0

    samples = [[], []]
    for k in range(count):
        for track in range(2):
            other = 1 - track
            own = sum(taps[i] * level(track, k - i) for i in range(3))
            cross = coupling * (level(other, k) + 0.5 * level(other, k - 1))
            value = gain * (own + cross) + rng.gauss(0.0, sigma)
            samples[track].append(max(-32, min(31, round(value))))
    return bits, samples


def branch_means(channel):
    taps, coupling, gain, _ = channel
    means = []
    for m in range(16):
        p, s = m >> 2, m & 3
        levels = [(1 - 2 * (p >> t & 1), 1 - 2 * (s >> t & 1)) for t in range(2)]
        row = []
        for track in range(2):
            own = taps[0] * levels[track][1] + taps[1] * levels[track][0]
            cross = coupling * (levels[1 - track][1] + 0.5 * levels[1 - track][0])
            row.append(gain * (own + cross))
        means.append(row)
    return means


# Fitted detector sets

def feature_neurons(n_hidden):
    weights = empty_set()
    if n_hidden >= 4:
        # Split each centre sample into halves, so that the output weights see
        # a gain of almost 2 and can still form a linear metric.
        taps = [(2, 31, 0), (2, -31, 0), (7, 31, 0), (7, -31, 0), (0, 16, 31), (5, 16, 31), (1, 16, 31)]
    else:
        taps = [(2, 31, 0), (2, -31, 0), (7, 16, 31)]
    for j, (tap, gain, bias) in enumerate(taps[:n_hidden]):
        weights["w"][j][tap] = gain
        weights["a"][j] = bias
    return weights


def fit_set(rng, n_hidden, channel):
    # The target of branch m is the squared distance of the centre samples
    # from the branch's mean, with the third tap of the own track known, less
    # the smallest distance of the symbol. A least-squares fit on the hidden
    # values sets the output weights, and the scale is the smallest that keeps
    # every quantized weight in range. The network does not know the third
    # tap and estimates it from older samples where it has neurons for them.
    count = 6000
    bits, samples = channel_symbols(rng, count, channel)
    weights = feature_neurons(n_hidden)
    taps, _, gain, _ = channel
    means = numpy.array(branch_means(channel))

    hidden = []
    targets = []
    for k in range(count):
        x = detector.window(samples[0], samples[1], k)
        hidden.append(detector.hidden_layer(weights, n_hidden, x))
        tail = [gain * taps[2] * (1 - 2 * bits[t][k - 2]) if k >= 2 else 0.0 for t in range(2)]
        centre = numpy.array([samples[0][k] - tail[0], samples[1][k] - tail[1]])
        target = ((centre - means) ** 2).sum(axis=1)
        targets.append(target - target.min())
    features = numpy.hstack([numpy.array(hidden, float), numpy.ones((count, 1))])
    beta, *_ = numpy.linalg.lstsq(features, numpy.array(targets), rcond=None)
    slopes = beta[:n_hidden]
    fitted = features @ beta

    scale = max(numpy.abs(slopes).max() * 32.0 / 31.0, 1.0)
    while True:
        floor = numpy.quantile(fitted.min(axis=1) / scale, 0.02)
        constants = numpy.rint(beta[n_hidden] / scale - floor)
        if constants.min() >= -32 and constants.max() <= 31:
            break
        scale *= 1.03

    for m in range(16):
        for j in range(n_hidden):
            weights["v"][m][j] = int(round(32.0 * slopes[j][m] / scale))
        weights["c"][m] = int(constants[m])
    return weights


def random_set(rng, moderate):
    bits = rng.getrandbits(detector.SET_BITS)
    if not moderate:
        return bits
    weights = detector.unpack_set(bits)
    for j in range(7):
        weights["w"][j] = [rng.randint(-6, 6) for _ in range(10)]
        weights["a"][j] = rng.randint(-4, 31)
    for m in range(16):
        weights["v"][m] = [rng.randint(-12, 12) for _ in range(7)]
        weights["c"][m] = rng.randint(-8, 31)
    return detector.pack_set(weights) | (bits >> 1230 << 1230)


def standard_sets(rng, n_hidden):
    sets = [detector.pack_set(fit_set(rng, n_hidden, channel)) for channel in CHANNELS]
    sets += [random_set(rng, True) for _ in range(8)]
    sets += [random_set(rng, False) for _ in range(8)]
    return sets


# Stimuli

def channel_sector(rng, count, channel, priors=None):
    bits, samples = channel_symbols(rng, count, channel)
    if priors is None:
        return [(samples[0][k], samples[1][k], 0, 0) for k in range(count)]
    symbols = []
    for k in range(count):
        prior = []
        for t in range(2):
            mean = priors * (1 - 2 * bits[t][k])
            prior.append(max(-32, min(31, round(rng.gauss(mean, 2.0 * abs(priors) + 1.0)))))
        symbols.append((samples[0][k], samples[1][k], prior[0], prior[1]))
    return symbols


def random_sector(rng, count, prior_mode="random"):
    symbols = []
    for _ in range(count):
        if prior_mode == "zero":
            prior = (0, 0)
        elif prior_mode == "low":
            prior = (-32, -32)
        elif prior_mode == "weak":
            prior = (rng.randint(-3, 3), rng.randint(-3, 3))
        else:
            prior = (rng.randint(-32, 31), rng.randint(-32, 31))
        symbols.append((rng.randint(-32, 31), rng.randint(-32, 31)) + prior)
    return symbols


# Case writer

def write_case(name, sets, sectors, n_hidden):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    total = sum(len(symbols) for _, symbols in sectors)
    if total > MAX_SYMBOLS:
        raise ValueError("case %s holds %d symbols, more than %d" % (name, total, MAX_SYMBOLS))

    stim = []
    expect = []
    table = []
    magnitudes = [0] * 32
    for index, symbols in sectors:
        count = len(symbols)
        results = detector.decode_sector(sets[index], n_hidden, symbols)
        for k, (symbol, result) in enumerate(zip(symbols, results)):
            first = int(k == 0)
            last = int(k == count - 1)
            stim.append(detector.pack_stim(first, last, *symbol))
            expect.append(detector.pack_expect(first, last, *result))
            magnitudes[abs(result[2])] += 1
            magnitudes[abs(result[3])] += 1
        table.append(index << 24 | count)
    table.append(0)

    detector.write_hex(os.path.join(folder, "weights.hex"), detector.store_from_sets(sets), 8)
    detector.write_hex(os.path.join(folder, "stim.hex"), stim, 7)
    detector.write_hex(os.path.join(folder, "expect.hex"), expect, 4)
    detector.write_hex(os.path.join(folder, "sectors.hex"), table, 8)
    return name, len(sectors), total, magnitudes


# Cases

def case_workload(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)
    plan = [(0, 4100, None), (1, 4357, None), (2, 3900, 6), (3, 4600, None),
            (5, 4444, None), (6, 4200, 10), (7, 4399, None)]
    sectors = [(index, channel_sector(rng, count, CHANNELS[index], priors)) for index, count, priors in plan]
    return sets, sectors


def case_turnaround(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)
    sectors = []
    for number, last in enumerate([1, 36, 63, 64, 95, 96, 127, 128, 255, 256]):
        for repeat in range(6):
            index = (number + repeat) % 8
            sectors.append((index, channel_sector(rng, 512 + last, CHANNELS[index])))
    return sets, sectors


def case_short(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)
    counts = [513] + [1] * 20 + [2, 255, 256]
    sectors = [(position % 8, channel_sector(rng, count, CHANNELS[position % 8]))
               for position, count in enumerate(counts)]
    return sets, sectors


def review_sets(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)

    # Set 0 gives equal network metrics everywhere
    weights = empty_set()
    weights["c"] = [10] * 16
    sets[0] = detector.pack_set(weights)

    # Set 1 has two centre neurons of 120 at samples of 31 and 0 at samples of
    # 0, with output weights and biases picked for hot metrics 250, 230 and 100
    weights = empty_set()
    for j in range(2):
        weights["w"][j][2] = 31
        weights["w"][j][7] = 31
    hot = {0: (31, 31, 17), 4: (28, 28, 20), 8: (10, 10, 25), 13: (10, 10, 25)}
    for m in range(16):
        v0, v1, bias = hot.get(m, (31, 31, 31))
        weights["v"][m][0] = v0
        weights["v"][m][1] = v1
        weights["c"][m] = bias
    sets[1] = detector.pack_set(weights)
    return sets


def check_review_c(weights, n_hidden):
    # Confirm that the crafted metrics are 250, 230 and 100 at samples of 31
    h = detector.hidden_layer(weights, n_hidden, [31] * 10)
    n = detector.output_layer(weights, n_hidden, h)
    if (n[0], n[4], n[8], n[12], n[13]) != (250, 230, 100, 255, 100):
        raise AssertionError("review set 1 gives %r" % (n,))


def case_review(rng, n_hidden):
    sets = review_sets(rng, n_hidden)
    check_review_c(detector.unpack_set(sets[1]), n_hidden)
    sectors = []

    # Case a: a prior of 20 on track 0 at step 39 leaves the competitor of
    # that bit 20 worse. Step 40 stores it at offset 0, so the bit leaves with
    # LLR +20 rather than a value capped at 15. The next three sectors move
    # the difference to offsets 1 to 3, where 20 is stored as 17, 18 and 19.
    for step in (39, 40, 41, 42):
        symbols = [(0, 0, 0, 0)] * 80
        symbols[step] = (0, 0, 20, 0)
        sectors.append((0, symbols))

    # Case b: all network metrics equal and a prior cost of 31 on track 0
    # make track 1 the runner-up of every state, yet track 0 still gets a
    # reliability of 28 to 31 from its own competitor
    symbols = [(0, 0, 31, 0)] * 60 + [(0, 0, -31, 0)] * 60
    sectors.append((0, symbols))

    # Case c: after step 0 predecessors 0 and 1 have path metric 100, and at
    # step 1 their metrics into state 0 are 250 and 230 plus prior terms of
    # 40. Both saturate to 255 and tie, so predecessor 0 survives and step 0
    # decodes as state 0, where an unsaturated sum would pick state 1.
    symbols = [(31, 31, 0, 0), (31, 31, -20, -20)] + [(0, 0, 31, 31)] * 30
    sectors.append((1, symbols))

    # Case d: close final metrics give the last symbol small LLRs through the
    # final tracers
    for prior0, prior1 in ((5, -3), (0, 1), (-12, 9), (31, -32)):
        symbols = [(0, 0, 0, 0)] * 19 + [(0, 0, prior0, prior1)]
        sectors.append((0, symbols))
        sectors.append((0, [(0, 0, prior0, prior1)]))

    # Case d on a fitted set with noisy samples
    for count in (300, 517):
        sectors.append((4, channel_sector(rng, count, CHANNELS[4])))
    return sets, sectors


def transition_set(track0, track1, both):
    # Charge only for a change of state
    weights = empty_set()
    costs = (0, track0, track1, both)
    for m in range(16):
        weights["c"][m] = costs[(m >> 2) ^ (m & 3)]
    return weights


def check_transition_set(weights, n_hidden):
    # Confirm that the network metrics are the biases
    h = detector.hidden_layer(weights, n_hidden, [31] * 10)
    n = detector.output_layer(weights, n_hidden, h)
    if n != weights["c"]:
        raise AssertionError("transition set gives %r" % (n,))


def case_priors(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)
    sectors = []
    for index in range(8):
        sectors.append((index, channel_sector(rng, 1500, CHANNELS[index])))
        sectors.append((index, channel_sector(rng, 1100, CHANNELS[index], priors=8)))
    for index in (0, 3, 9, 17):
        sectors.append((index, random_sector(rng, 1200, "zero")))
        sectors.append((index, random_sector(rng, 1200, "random")))
        sectors.append((index, random_sector(rng, 1200, "low")))

    # Weak priors on sets that charge only for a change of state
    # Set 22 makes a change of track 0 dear (31), one of track 1 cheaper (16)
    # and one of both bits cheapest (8), and set 23 swaps the tracks. The
    # decoded path then changes state in about 2% of the steps, and a
    # competitor on the cheap track often flips both bits for many steps. At
    # an even step, the tracer of such a competitor that started 12 to 16
    # steps above is then often the only smallest difference of the dear track.
    sets[22] = detector.pack_set(transition_set(31, 16, 8))
    sets[23] = detector.pack_set(transition_set(16, 31, 8))
    for index in (22, 23):
        check_transition_set(detector.unpack_set(sets[index]), n_hidden)
        for count in (1200, 1301):
            sectors.append((index, random_sector(rng, count, "weak")))
    return sets, sectors


def case_extreme(rng, n_hidden):
    sets = standard_sets(rng, n_hidden)
    ones = sum(31 << (6 * i) for i in range(213)) & ((1 << detector.SET_BITS) - 1)
    lows = sum(32 << (6 * i) for i in range(213)) & ((1 << detector.SET_BITS) - 1)
    alternate = sum((31 if i % 2 else 32) << (6 * i) for i in range(213)) & ((1 << detector.SET_BITS) - 1)
    sets[0] = ones
    sets[1] = lows
    sets[2] = alternate
    sets[3] = alternate ^ ((1 << detector.SET_BITS) - 1)
    sets[4] = int("aa" * 160, 16)
    sets[5] = int("55" * 160, 16)

    patterns = [
        lambda k: (31, 31, 31, 31),
        lambda k: (-32, -32, -32, -32),
        lambda k: (31, -32, -32, 31),
        lambda k: (31, 31, 0, 0) if k % 2 else (-32, -32, 0, 0),
        lambda k: (31, -32, 31, -32) if k % 3 else (-32, 31, -32, 31),
    ]
    sectors = []
    for index in range(6):
        for number, pattern in enumerate(patterns):
            count = 300 + 37 * number + 11 * index
            sectors.append((index, [pattern(k) for k in range(count)]))
        extremes = [rng.choice((-32, 31)) for _ in range(4 * 400)]
        sectors.append((index, [tuple(extremes[4 * k:4 * k + 4]) for k in range(400)]))
    for index in (0, 1, 2, 3):
        sectors.append((8 + index, [(31, 31, 31, 31)] * 300))
        sectors.append((16 + index, [(-32, -32, -32, -32)] * 300))
    return sets, sectors


def case_random(rng, n_hidden):
    sets = [random_set(rng, number % 2 == 0) for number in range(24)]
    counts = list(range(1, 41)) + [255, 256, 257, 511, 512, 513, 767, 768, 769, 1023, 1024, 1025]
    counts += [rng.randint(41, 3000) for _ in range(14)]
    rng.shuffle(counts)
    sectors = [(rng.randrange(24), random_sector(rng, count)) for count in counts]
    return sets, sectors


BUILDERS = {
    "workload": case_workload,
    "turnaround": case_turnaround,
    "short": case_short,
    "review": case_review,
    "priors": case_priors,
    "extreme": case_extreme,
    "random": case_random,
}


def build(job):
    name, n_hidden = job
    rng = random.Random("%s-%d-%s" % (SEED, n_hidden, name))
    sets, sectors = BUILDERS[name](rng, n_hidden)
    return write_case(name, sets, sectors, n_hidden)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--n-hidden", type=int, default=6, help="hidden neurons, 3 to 7")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="cases to write")
    args = parser.parse_args(argv)
    if not 3 <= args.n_hidden <= 7:
        parser.error("--n-hidden must lie in 3 to 7")

    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "n_hidden.txt"), "w") as handle:
        handle.write("%d\n" % args.n_hidden)

    jobs = [(name, args.n_hidden) for name in args.cases]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for name, sectors, total, magnitudes in pool.imap(build, jobs):
            high = sum(magnitudes[16:])
            print("%-10s %3d sectors %6d symbols, LLR magnitudes 0-15: %d, 16-31: %d"
                  % (name, sectors, total, sum(magnitudes[:16]), high), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
