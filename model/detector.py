# Reference model

import argparse
import os
import sys

BLOCK = 256
SPAN = 16
MAX_LLR = 31
SET_BITS = 1280
SETS = 24
STORE_WORDS = 1024


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(x, lo, hi):
    return max(lo, min(hi, x))


# Weight sets

def unpack_set(set_bits):
    def field(index):
        return signed(set_bits >> (6 * index), 6)

    w = [[field(11 * j + i) for i in range(10)] for j in range(7)]
    a = [field(11 * j + 10) for j in range(7)]
    v = [[field(77 + 8 * m + j) for j in range(7)] for m in range(16)]
    c = [field(77 + 8 * m + 7) for m in range(16)]
    return {"w": w, "a": a, "v": v, "c": c}


def pack_set(weights):
    def put(index, value):
        return (value & 63) << (6 * index)

    bits = 0
    for j in range(7):
        for i in range(10):
            bits |= put(11 * j + i, weights["w"][j][i])
        bits |= put(11 * j + 10, weights["a"][j])
    for m in range(16):
        for j in range(7):
            bits |= put(77 + 8 * m + j, weights["v"][m][j])
        bits |= put(77 + 8 * m + 7, weights["c"][m])
    return bits


def set_from_store(words, index):
    bits = 0
    for row in range(10):
        for lane in range(4):
            word = words[4 * (10 * index + row) + lane]
            bits |= (word & 0xFFFFFFFF) << (128 * row + 32 * lane)
    return bits


def store_from_sets(sets):
    words = [0] * STORE_WORDS
    for index, bits in enumerate(sets):
        for row in range(10):
            for lane in range(4):
                shift = 128 * row + 32 * lane
                words[4 * (10 * index + row) + lane] = (bits >> shift) & 0xFFFFFFFF
    return words


# Network

def window(samples0, samples1, k):
    count = len(samples0)
    x = []
    for samples in (samples0, samples1):
        for i in range(5):
            index = k - 2 + i
            x.append(samples[index] if 0 <= index < count else 0)
    return x


def hidden_layer(weights, n_hidden, x):
    h = []
    for j in range(n_hidden):
        acc = sum(weights["w"][j][i] * x[i] for i in range(10)) + 16 * weights["a"][j]
        h.append(sat((acc + 8) >> 4, 0, 255))
    return h


def output_layer(weights, n_hidden, h):
    n = []
    for m in range(16):
        z = sum(weights["v"][m][j] * h[j] for j in range(n_hidden)) + 32 * weights["c"][m]
        n.append(sat((z + 16) >> 5, 0, 255))
    return n


def prior_cost(prior, bit):
    if bit:
        return max(0, prior)
    return max(0, -prior)


def symbol_metrics(n, prior0, prior1):
    bm = []
    for p in range(4):
        for s in range(4):
            total = n[4 * p + s] + prior_cost(prior0, s & 1) + prior_cost(prior1, s >> 1)
            bm.append(sat(total, 0, 255))
    return bm


def branch_metrics(weights, n_hidden, samples0, samples1, priors0, priors1):
    if isinstance(weights, int):
        weights = unpack_set(weights)
    result = []
    for k in range(len(samples0)):
        x = window(samples0, samples1, k)
        h = hidden_layer(weights, n_hidden, x)
        n = output_layer(weights, n_hidden, h)
        result.append(symbol_metrics(n, priors0[k], priors1[k]))
    return result


# Add-compare-select

def smaller(a, b):
    return (a - b) % 1024 >= 512


def best_of(values):
    for index, value in enumerate(values):
        if not any(smaller(other, value) for other in values):
            return index
    raise ValueError("no minimum among %r" % (values,))


def quantize(difference, offset):
    return min(7, max(0, difference - offset) >> 2)


def code_value(code, offset):
    return 4 * code + offset


def acs_step(pm, bm, k):
    offset = k % 4
    new_pm = []
    word = 0
    for s in range(4):
        cand = [(pm[p] + bm[4 * p + s]) % 1024 for p in range(4)]
        best = best_of(cand)
        codes = []
        for t in range(2):
            difference = (cand[best ^ (1 << t)] - cand[best]) % 1024
            codes.append(quantize(difference, offset))
        word |= (best | codes[0] << 2 | codes[1] << 5) << (8 * s)
        new_pm.append(cand[best])
    return new_pm, word


def final_metrics(pm):
    sigma = best_of(pm)
    e = [min(MAX_LLR, (pm[sigma ^ (1 << t)] - pm[sigma]) % 1024) for t in range(2)]
    return sigma, e[0], e[1]


def survivor_steps(bm_seq):
    pm = [0, 0, 0, 0]
    steps = []
    for k, bm in enumerate(bm_seq):
        pm, word = acs_step(pm, bm, k)
        steps.append(word)
    return steps, final_metrics(pm)


def step_pred(word, s):
    return (word >> (8 * s)) & 3


def step_code(word, s, t):
    return (word >> (8 * s + 2 + 3 * t)) & 7


# Traceback and soft output

def sector_passes(count):
    # Each pass is (k_hi, k_lo, start state or None for sigma, written steps).
    last = (count - 1) // BLOCK
    passes = []
    for b in range(1, last):
        passes.append((BLOCK * b + BLOCK - 1, BLOCK * (b - 1), 0, (BLOCK * (b - 1), BLOCK * b)))
    low_block = max(0, last - 1)
    passes.append((count - 1, BLOCK * low_block, None, (BLOCK * low_block, count)))
    return passes


def run_pass(steps, k_hi, k_lo, start, final_tracers):
    length = k_hi - k_lo + 1
    path = [0] * length
    path[length - 1] = start
    for j in range(k_hi, k_lo, -1):
        path[j - 1 - k_lo] = step_pred(steps[j], path[j - k_lo])

    reliability = [[MAX_LLR, MAX_LLR] for _ in range(length)]

    def trace(state, top, bottom, difference):
        j = top
        while True:
            flips = state ^ path[j - k_lo]
            for u in range(2):
                if flips >> u & 1:
                    cell = reliability[j - k_lo]
                    cell[u] = min(cell[u], difference)
            if j == bottom:
                break
            state = step_pred(steps[j], state)
            j -= 1

    # Start step tracers
    for k in range(k_hi, k_lo, -1):
        offset = k % 4
        bottom = max(k - SPAN, k_lo)
        for t in range(2):
            difference = code_value(step_code(steps[k], path[k - k_lo], t), offset)
            trace(path[k - 1 - k_lo] ^ (1 << t), k - 1, bottom, difference)

    # Start final tracers
    for t, difference in enumerate(final_tracers):
        trace(start ^ (1 << t), k_hi, max(k_hi - SPAN + 1, k_lo), difference)

    return path, reliability


def decode_bm(bm_seq):
    count = len(bm_seq)
    if count == 0:
        return []
    steps, (sigma, e0, e1) = survivor_steps(bm_seq)
    result = [None] * count
    for k_hi, k_lo, start, (first, end) in sector_passes(count):
        final_tracers = ()
        if start is None:
            start = sigma
            final_tracers = (e0, e1)
        path, reliability = run_pass(steps, k_hi, k_lo, start, final_tracers)
        for j in range(first, end):
            state = path[j - k_lo]
            bit0 = state & 1
            bit1 = state >> 1
            llr0 = -reliability[j - k_lo][0] if bit0 else reliability[j - k_lo][0]
            llr1 = -reliability[j - k_lo][1] if bit1 else reliability[j - k_lo][1]
            result[j] = (bit0, bit1, llr0, llr1)
    return result


def decode_sector(set_bits, n_hidden, symbols):
    weights = unpack_set(set_bits)
    samples0 = [symbol[0] for symbol in symbols]
    samples1 = [symbol[1] for symbol in symbols]
    priors0 = [symbol[2] for symbol in symbols]
    priors1 = [symbol[3] for symbol in symbols]
    bm_seq = branch_metrics(weights, n_hidden, samples0, samples1, priors0, priors1)
    return decode_bm(bm_seq)


# Case files

HEADER = "// Generated by model/make_cases.py"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def pack_stim(sos, eos, sample0, sample1, prior0, prior1):
    return (sos << 25 | eos << 24 | (prior1 & 63) << 18 | (prior0 & 63) << 12
            | (sample1 & 63) << 6 | (sample0 & 63))


def unpack_stim(value):
    return (value >> 25 & 1, value >> 24 & 1, signed(value, 6), signed(value >> 6, 6),
            signed(value >> 12, 6), signed(value >> 18, 6))


def pack_expect(sos, eos, bit0, bit1, llr0, llr1):
    return sos << 15 | eos << 14 | (llr1 & 63) << 8 | bit1 << 7 | (llr0 & 63) << 1 | bit0


def decode_case(case_dir, n_hidden):
    words = read_hex(os.path.join(case_dir, "weights.hex"))
    stim = read_hex(os.path.join(case_dir, "stim.hex"))
    sectors = read_hex(os.path.join(case_dir, "sectors.hex"))
    if len(words) != STORE_WORDS:
        raise ValueError("weights.hex holds %d words, not %d" % (len(words), STORE_WORDS))

    expect = []
    position = 0
    for entry in sectors:
        count = entry & 0xFFFFFF
        if count == 0:
            break
        set_bits = set_from_store(words, entry >> 24)
        fields = [unpack_stim(value) for value in stim[position:position + count]]
        if len(fields) != count or not fields[0][0] or not fields[-1][1]:
            raise ValueError("sector at symbol %d is not framed as sectors.hex says" % position)
        symbols = [(f[2], f[3], f[4], f[5]) for f in fields]
        for k, (bit0, bit1, llr0, llr1) in enumerate(decode_sector(set_bits, n_hidden, symbols)):
            expect.append(pack_expect(int(k == 0), int(k == count - 1), bit0, bit1, llr0, llr1))
        position += count
    if position != len(stim):
        raise ValueError("stim.hex holds %d symbols, sectors.hex %d" % (len(stim), position))
    return expect


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode a test case with the reference model.")
    parser.add_argument("case_dir", help="folder with weights.hex, stim.hex and sectors.hex")
    parser.add_argument("--n-hidden", type=int, default=6, help="hidden neurons, 3 to 7")
    parser.add_argument("--out", help="expected file to write (default: CASE_DIR/expect.hex)")
    args = parser.parse_args(argv)
    if not 3 <= args.n_hidden <= 7:
        parser.error("--n-hidden must lie in 3 to 7")

    expect = decode_case(args.case_dir, args.n_hidden)
    out = args.out or os.path.join(args.case_dir, "expect.hex")
    write_hex(out, expect, 4)
    print("decoded %d symbols at N_HIDDEN=%d into %s" % (len(expect), args.n_hidden, out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
