# Reference model tests

import os
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import detector  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def flat_metrics(value=0):
    return [value] * 16


# Weight sets

def test_set_fields():
    bits = (63 << 0) | (1 << 6 * 10) | (31 << 6 * 77) | (32 << 6 * 204) | (5 << 6 * (11 * 6 + 9))
    weights = detector.unpack_set(bits)
    assert weights["w"][0][0] == -1
    assert weights["a"][0] == 1
    assert weights["v"][0][0] == 31
    assert weights["c"][15] == -32
    assert weights["w"][6][9] == 5
    assert detector.pack_set(weights) == bits


def test_store_words():
    sets = [0] * detector.SETS
    sets[1] = 0xDEADBEEF << 32
    words = detector.store_from_sets(sets)
    assert len(words) == detector.STORE_WORDS
    assert words[4 * 10 + 1] == 0xDEADBEEF
    assert detector.set_from_store(words, 1) == sets[1]
    assert detector.set_from_store(words, 0) == 0


# Network

def test_window_edges():
    samples0 = [1, 2, 3]
    samples1 = [-1, -2, -3]
    assert detector.window(samples0, samples1, 0) == [0, 0, 1, 2, 3, 0, 0, -1, -2, -3]
    assert detector.window(samples0, samples1, 2) == [1, 2, 3, 0, 0, -1, -2, -3, 0, 0]


def test_hidden_rounding():
    weights = detector.unpack_set(0)
    weights["w"][0][2] = 1
    cases = [(8, 1), (7, 0), (-8, 0), (-9, 0), (24, 2), (23, 1)]
    for sample, expected in cases:
        x = [0, 0, sample, 0, 0, 0, 0, 0, 0, 0]
        assert detector.hidden_layer(weights, 1, x) == [expected], (sample, expected)
    weights["w"][0] = [31] * 10
    assert detector.hidden_layer(weights, 1, [31] * 10) == [255]


def test_output_rounding():
    weights = detector.unpack_set(0)
    weights["v"][0][0] = 1
    weights["c"][1] = -1
    weights["c"][2] = 31
    weights["v"][3][0] = 31
    assert detector.output_layer(weights, 1, [16])[:4] == [1, 0, 31, 16]
    assert detector.output_layer(weights, 1, [15])[:4] == [0, 0, 31, 15]
    assert detector.output_layer(weights, 1, [255])[3] == 247


def test_prior_terms():
    assert detector.prior_cost(-32, 0) == 32
    assert detector.prior_cost(-32, 1) == 0
    assert detector.prior_cost(31, 1) == 31
    assert detector.prior_cost(0, 0) == 0
    bm = detector.symbol_metrics([250] * 16, -20, -20)
    assert bm[0] == 255
    assert bm[3] == 250
    bm = detector.symbol_metrics([0] * 16, 5, -7)
    assert bm[4 * 2 + 0] == 7
    assert bm[4 * 2 + 1] == 12
    assert bm[4 * 2 + 3] == 5


# Add-compare-select

def test_modulo_comparison():
    assert detector.smaller(0, 511)
    assert not detector.smaller(511, 0)
    assert detector.smaller(1023, 0)
    assert not detector.smaller(0, 1023)
    assert detector.smaller(1000, 488)
    assert not detector.smaller(1000, 489)
    assert detector.best_of([1000, 10, 1020, 5]) == 0
    assert detector.best_of([3, 3, 2, 2]) == 2


def test_quantizer_levels():
    expected = {
        (0, 0): 0, (3, 0): 0, (4, 0): 4, (27, 0): 24, (28, 0): 28, (510, 0): 28,
        (0, 3): 3, (6, 3): 3, (7, 3): 7, (30, 3): 27, (31, 3): 31, (100, 3): 31,
        (20, 1): 17, (20, 2): 18, (20, 3): 19, (1, 1): 1, (0, 2): 2,
    }
    for (difference, offset), value in expected.items():
        code = detector.quantize(difference, offset)
        assert 0 <= code <= 7
        assert detector.code_value(code, offset) == value, (difference, offset)
    reached = {detector.code_value(detector.quantize(d, o), o) for d in range(64) for o in range(4)}
    assert reached == set(range(32))


def test_ties_to_lowest_predecessor():
    pm, word = detector.acs_step([0, 0, 0, 0], flat_metrics(9), 0)
    assert pm == [9, 9, 9, 9]
    assert word == 0
    pm, word = detector.acs_step([5, 3, 3, 4], flat_metrics(0), 2)
    for s in range(4):
        assert detector.step_pred(word, s) == 1
        assert detector.step_code(word, s, 0) == 0
        assert detector.step_code(word, s, 1) == 0


def test_step_codes():
    pm, word = detector.acs_step([0, 7, 0, 40], flat_metrics(0), 1)
    assert pm == [0, 0, 0, 0]
    assert detector.step_pred(word, 0) == 0
    assert detector.step_code(word, 0, 0) == 1
    assert detector.step_code(word, 0, 1) == 0
    pm, word = detector.acs_step([1020, 1000, 1010, 20], flat_metrics(0), 0)
    assert detector.step_pred(word, 2) == 1
    assert detector.step_code(word, 2, 0) == 5
    assert detector.step_code(word, 2, 1) == 7


def test_final_metrics():
    assert detector.final_metrics([120, 100, 90, 95]) == (2, 5, 30)
    assert detector.final_metrics([7, 7, 7, 7]) == (0, 0, 0)
    assert detector.final_metrics([1000, 10, 1020, 5]) == (0, 31, 20)


# Traceback and soft output

def test_one_symbol_sector():
    bm = [100] * 16
    for p in range(4):
        bm[4 * p + 0] = 120
        bm[4 * p + 2] = 90
        bm[4 * p + 3] = 95
    assert detector.decode_bm([bm]) == [(0, 1, 5, -30)]


def test_two_symbol_sector():
    first = flat_metrics(0)
    for p in range(4):
        first[4 * p + 1] = 7
    assert detector.decode_bm([first, flat_metrics(0)]) == [(0, 0, 5, 1), (0, 0, 0, 0)]


def test_passes():
    assert detector.sector_passes(1) == [(0, 0, None, (0, 1))]
    assert detector.sector_passes(256) == [(255, 0, None, (0, 256))]
    assert detector.sector_passes(257) == [(256, 0, None, (0, 257))]
    assert detector.sector_passes(600) == [(511, 0, 0, (0, 256)), (599, 256, None, (256, 600))]
    assert detector.sector_passes(768) == [(511, 0, 0, (0, 256)), (767, 256, None, (256, 768))]


def test_competitor_of_twenty():
    # A bit whose only competitor is 20 worse keeps 20 at offset 0 and the
    # quantized values 17 to 19 at the other offsets
    equal = detector.unpack_set(0)
    equal["c"] = [10] * 16
    bits = detector.pack_set(equal)
    for step, magnitude in ((39, 20), (40, 17), (41, 18), (42, 19)):
        symbols = [(0, 0, 0, 0)] * 80
        symbols[step] = (0, 0, 20, 0)
        result = detector.decode_sector(bits, 6, symbols)
        assert result[step][0] == 0
        assert result[step][2] == magnitude, (step, result[step])


def test_own_track_competitor():
    equal = detector.unpack_set(0)
    equal["c"] = [10] * 16
    result = detector.decode_sector(detector.pack_set(equal), 6, [(0, 0, 31, 0)] * 40)
    for k, (bit0, bit1, llr0, llr1) in enumerate(result[:-1]):
        assert (bit0, bit1) == (0, 0)
        assert llr0 == 28 + (k + 1) % 4, (k, llr0)
        assert 0 <= llr1 <= 3
    assert result[-1][2] == 31


def test_final_tracers():
    equal = detector.unpack_set(0)
    bits = detector.pack_set(equal)
    result = detector.decode_sector(bits, 6, [(0, 0, 0, 0)] * 19 + [(0, 0, 5, -3)])
    assert result[-1] == (0, 1, 5, -3)
    assert detector.decode_sector(bits, 6, [(0, 0, -12, 9)]) == [(1, 0, -12, 9)]


def test_final_tracer_span():
    # Branches that keep the state make every competitor run parallel to the
    # decoded path, so the final tracer of track 0 sets exactly 16 steps
    weights = detector.unpack_set(0)
    weights["c"] = [0 if m >> 2 == m & 3 else 31 for m in range(16)]
    symbols = [(0, 0, 0, 0)] * 29 + [(0, 0, 3, -31)]
    result = detector.decode_sector(detector.pack_set(weights), 6, symbols)
    assert [llr0 for _, _, llr0, _ in result[14:]] == [3] * 16
    assert result[13][2] >= 28
    assert all(bit1 == 1 for _, bit1, _, _ in result)


def test_tracer_span():
    # Only the tracer that starts at step 43 carries a small difference, and
    # it must reach exactly the 16 steps below
    weights = detector.unpack_set(0)
    weights["w"][0][2] = 16
    for m in range(16):
        switch = (m >> 2) ^ (m & 3)
        weights["c"][m] = 0 if switch == 0 else 31
        weights["v"][m][0] = -31 if switch == 1 else 0
    symbols = [(0, 0, 0, 0)] * 60
    symbols[43] = (29, 0, 0, 0)
    result = detector.decode_sector(detector.pack_set(weights), 6, symbols)
    assert [llr0 for _, _, llr0, _ in result[27:43]] == [3] * 16
    assert result[26][2] >= 28
    assert result[43][2] >= 28


def test_long_sector_speed():
    symbols = [((7 * k) % 64 - 32, (13 * k) % 64 - 32, (k % 9) - 4, 0) for k in range(40000)]
    started = time.time()
    result = detector.decode_sector((1 << 1230) - 12345, 6, symbols)
    elapsed = time.time() - started
    assert len(result) == 40000
    assert elapsed < 60.0, elapsed


# Case files

def test_case_format():
    assert detector.pack_stim(1, 0, -1, 0, 0, 0) == 0x200003F
    assert detector.unpack_stim(0x3FFFFFF) == (1, 1, -1, -1, -1, -1)
    assert detector.pack_expect(1, 1, 1, 1, -31, 31) == 0xDFC3


def test_review_case_matches():
    folder = os.path.join(CASES, "review")
    with open(os.path.join(CASES, "n_hidden.txt")) as handle:
        n_hidden = int(handle.read())
    expect = detector.read_hex(os.path.join(folder, "expect.hex"))
    assert detector.decode_case(folder, n_hidden) == expect


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name, flush=True)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("pass %s" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
