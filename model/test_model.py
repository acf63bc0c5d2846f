import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nbrx_model as nm  # noqa: E402
from waveforms import Frame, place_frames  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def test_sin_table():
    assert list(nm.SIN_TABLE[:17]) == [0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126, 127]
    for a in range(64):
        assert nm.SIN_TABLE[(32 - a) % 64] == nm.SIN_TABLE[a]
        assert nm.SIN_TABLE[(a + 32) % 64] == -nm.SIN_TABLE[a]
        assert nm.COS_TABLE[a] == nm.SIN_TABLE[(a + 16) % 64]


def test_chip_sequences():
    assert "".join(map(str, nm.symbol_chips(1))) == "11101101100111000011010100100010"
    assert "".join(map(str, nm.symbol_chips(8))) == "10001100100101100000011101111011"
    assert nm.REF_Q[0] == nm.REF_Q[1] == -1


def test_cic_equals_fir():
    rng = np.random.default_rng(1)
    x = rng.integers(-127, 128, 4001)
    fir = nm.cic_fir(x)
    for width in (12, 14, 20):
        assert np.array_equal(nm.cic_integrate_comb(x, width), fir)
    assert fir.min() >= -128 and fir.max() <= 127


def test_cic_extremes():
    assert list(nm.cic_fir(np.full(16, 127))[1:]) == [127, 127, 127]
    assert list(nm.cic_fir(np.full(16, -127))[1:]) == [-127, -127, -127]


def test_rotator_saturates():
    i_bin, q_bin = nm.bin_rotate(np.array([127, -127, 127]), np.array([127, -127, -127]), 0x1234)
    assert i_bin.max() <= 15 and i_bin.min() >= -15
    assert q_bin.max() <= 15 and q_bin.min() >= -15
    assert np.abs(i_bin[0]).max() == 15


def test_lag0_equals_direct_correlation():
    rng = np.random.default_rng(2)
    i_bin = rng.integers(-15, 16, (300, 8))
    q_bin = rng.integers(-15, 16, (300, 8))
    for taps in (64, 40):
        lag_i, lag_q = nm.correlate(i_bin, q_bin, taps)
        for b in (0, 5):
            ref_i, ref_q = nm.correlate_recursive(i_bin[:, b], q_bin[:, b], taps)
            assert np.array_equal(lag_i[:, b], ref_i)
            assert np.array_equal(lag_q[:, b], ref_q)
        m = 250
        s = np.arange(64 - taps, 64)
        window_i = i_bin[m - 63 + s, 3]
        window_q = q_bin[m - 63 + s, 3]
        assert lag_i[m, 3] == np.sum(nm.REF_I[s] * window_i + nm.REF_Q[s] * window_q)
        assert lag_q[m, 3] == np.sum(nm.REF_I[s] * window_q - nm.REF_Q[s] * window_i)


def preamble_channel(bin_index, nco=0, amplitude=70, phase=0.2, decided=300, payload=(1, 2, 3), coded=False):
    frame = Frame(list(payload), coded=coded, preamble=3, amplitude=amplitude, phase=phase, bin_index=bin_index)
    frame.start = 4 * (decided - 63)
    i, q = place_frames(0, np.zeros(4 * decided + 64 * 4 * 60, dtype=complex), [frame], nco, 256)
    return frame, nm.run_channel(i, q, nco, 256)


def test_clean_preamble_is_decided_in_its_bin():
    for b in range(8):
        for nco in (0, 0x0C00):
            frame, result = preamble_channel(b, nco)
            decided = 300
            assert result.best_bin[decided] == b
            threshold = int(result.best[decided])
            assert result.best[:decided].max() < threshold
            decisions = nm.detect(result, threshold, 256, lambda m: m + 64 * (len(frame.symbols()) - 1))
            assert decisions[0][:2] == (decided, b)


def test_detector_rules():
    frame, result = preamble_channel(2, amplitude=80)
    first = nm.detect(result, 900, 0, lambda m: m)
    assert len(first) > 1
    held = nm.detect(result, 900, 10_000, lambda m: m)
    assert held == first[:1]
    tie = nm.ChannelResult(np.zeros(1), np.zeros(1), np.array([[5, -5, 0, 5, 1, 1, 1, 1]]), np.zeros((1, 8), int))
    assert tie.best_bin[0] == 0
    flat = nm.ChannelResult(np.zeros(20), np.zeros(20), np.full((20, 8), 600), np.zeros((20, 8), int))
    assert [d[0] for d in nm.detect(flat, 600, 3, lambda m: m)] == [0, 4, 8, 12, 16]
    assert [d[0] for d in nm.detect(flat, 600, 0, lambda m: m + 5)] == [0, 6, 12, 18]
    assert nm.detect(flat, 601, 0, lambda m: m) == []


def test_code_roundtrip():
    rng = np.random.default_rng(3)
    data = [int(v) for v in rng.integers(0, 256, 9)]
    bits = nm.bytes_to_bits(data) + [0] * 24
    code = nm.conv_encode(bits)
    assert code[:4] == nm.conv_encode(bits[:2])
    assert nm.bits_to_bytes(nm.viterbi_decode(code)[:72]) == data
    code[5] ^= 1
    code[40] ^= 1
    assert nm.bits_to_bytes(nm.viterbi_decode(code)[:72]) == data


def test_encoder_generators():
    assert nm.conv_encode([1, 0, 0, 0]) == [1, 1, 1, 1, 1, 0, 1, 1]


def test_frames_demodulate():
    for coded in (False, True):
        frame, result = preamble_channel(6, nco=0x0300, payload=(0x00, 0x5A, 0xFF, 0x13), coded=coded)
        phr, payload, _ = nm.demodulate(result.i_bin, result.q_bin, 300, 6)
        assert phr == frame.phr and payload == frame.payload


def test_frame_words():
    head = nm.header_word(5, 9, 3, True, 0x12345678)
    assert head == 0x12345678 << 24 | 1 << 19 | 3 << 16 | 9 << 8 | 1 << 3 | 5
    words = nm.data_words(2, list(range(1, 10)))
    assert words[0] & 0xFF == 0x02 | 7 << 5
    assert words[1] & 0xFF == 0x02 | 1 << 4 | 2 << 5
    assert (words[1] >> 8) & 0xFFFF == 0x0908


def test_slot_boundaries():
    sessions = {1: nm.Session(1000, 10, 2, 2, 3), 2: nm.Session(1500, 20, 0, 1, 2)}
    hops = {i: i for i in range(256)}
    got = nm.slot_boundaries(sessions, hops, 1, 100, 100 + 6000)
    assert got == [(100, 10), (1100, 11), (2100, 10), (3100, 20), (4600, 21), (6100, 10)]


def test_epoch_rule():
    assert nm.epoch_of(500, 500, 800) == 500
    assert nm.epoch_of(501, 500, 800) == 800
    assert nm.epoch_of(499, 500, 800) == 500
    assert nm.convert_stamp(1000, 1000, 5000) == 5000
    assert nm.convert_stamp(1000 + 10_000, 1000, 50_000) == 50_000 - (10_000 - (10_000 * 1678 >> 20))


# re-derive the expectations from the case files alone
def read_hex(path):
    with open(path) as f:
        values = [int(line, 16) for line in f if line.strip()]
    assert values[0] == len(values) - 1
    return values[1:]


def signed8(v):
    return v - 256 if v & 0x80 else v


def rederive(folder):
    regs = {0x010: 0xFF, 0x014: 0x400, 0x018: 0x100, 0x01C: 0x100}
    for word in read_hex(os.path.join(folder, "config.hex")):
        regs[word >> 32] = word & 0xFFFFFFFF
    cuts = []
    if os.path.exists(os.path.join(folder, "resets.hex")):
        cuts = [(w >> 40, (w >> 16) & 0xFFFFFF) for w in read_hex(os.path.join(folder, "resets.hex")) if w & 1]
    strobes = [[] for _ in range(8)]
    for word in read_hex(os.path.join(folder, "dfe.hex")):
        strobes[(word >> 16) & 7].append((word >> 24, signed8((word >> 8) & 0xFF), signed8(word & 0xFF)))
    thresh = regs[0x014]
    holdoff = regs[0x018]
    bin_step = regs[0x01C]
    found = []
    for c in range(8):
        if not regs[0x010] >> c & 1:
            continue
        segments = [[] for _ in range(len(cuts) + 1)]
        for t, i, q in strobes[c]:
            segments[sum(1 for first, _ in cuts if first <= t)].append((t, i, q))
        for seg in segments:
            if len(seg) < 4:
                continue
            cycles = [s[0] for s in seg]
            nco = regs.get(0x020 + 4 * c, 0)
            result = nm.run_channel(np.array([s[1] for s in seg]), np.array([s[2] for s in seg]), nco, bin_step)

            def busy_end(m):
                got = nm.demodulate(result.i_bin, result.q_bin, m, int(result.best_bin[m]))
                return got[2] if got else 1 << 40

            for m, b, metric in nm.detect(result, thresh, holdoff, busy_end):
                found.append((cycles[4 * m + 3], c, b, metric))
    return sorted(found)


def test_case_files_rederive():
    assert os.path.isdir(CASES)
    for run in ("workload", "frames", "reset_nb", "rate", "lag0"):
        folder = os.path.join(CASES, run)
        if not os.path.isdir(folder):
            continue
        expected = [(w >> 40, (w >> 37) & 7, (w >> 34) & 7, (w >> 21) & 0x1FFF)
                    for w in read_hex(os.path.join(folder, "decisions.hex"))]
        assert rederive(folder) == sorted(expected), run


if __name__ == "__main__":
    failed = 0
    tests = [v for k, v in sorted(globals().items()) if k.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
