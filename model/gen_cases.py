#!/usr/bin/env python3
import argparse
import math
import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nbrx_model as nm  # noqa: E402
from waveforms import SAMPLES_PER_CHIP, SAMPLES_PER_SYMBOL, Frame, idle_carrier, place_frames  # noqa: E402

NB_PERIOD = 1.000
UWB_PERIOD = 1.001603
START_BASE = 600
CYCLES_PER_WORD = 30
IDLE_LEVEL = 3.0
WINDOW_NB = 1
WINDOW_UWB = 2
WINDOW_APB = 4

RUNS = ["workload", "lag0", "frames", "slot_boundary", "coded", "rate", "reset_nb",
        "reset_uwb", "reset_all", "epoch_stall", "scan_clk_idle", "tables"]

# register map
RX_CTRL = 0x010
PDET_THRESH = 0x014
PDET_HOLDOFF = 0x018
BIN_STEP = 0x01C
NCO_FREQ = 0x020
TE_START_LO = 0x100
TE_START_HI = 0x104
TE_CH_CTRL = 0x120
HOP = 0x400
SCHED = 0x800


def uwb_after(cycle):
    """clk_uwb cycles from UWB edge 1 to NB edge `cycle`, with both edge 1 taken at one instant"""
    return int(math.floor((cycle - 1) * NB_PERIOD / UWB_PERIOD))


def cycles_of(us):
    return int(round(us * 1000 / NB_PERIOD))


class Spec:
    def __init__(self, name):
        self.name = name
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.duration_us = 300
        self.thresh = 0x400
        self.holdoff = 0x100
        self.bin_step = 0x100
        self.nco = [0] * 8
        self.rx_ctrl = 0xFF
        self.nb_writes = True
        self.u0 = int(self.rng.integers(1 << 36, 1 << 44))
        self.sessions = {}
        self.hops = {}
        self.te_entry = {}
        self.te_offset = {}
        self.frames = []
        self.windows = []
        self.schedule = None
        self.solve_slots = None
        self.rewrite = None
        self.lag0 = None
        self.notes = []


class DriftFrame(Frame):
    """uncoded frame whose chip clock runs at rate times its nominal speed against the DFE samples"""

    def __init__(self, payload, rate, **options):
        super().__init__(payload, **options)
        self.rate = rate

    def oqpsk_length(self):
        return int(math.ceil(SAMPLES_PER_SYMBOL * len(self.symbols()) / self.rate))

    def baseband(self):
        chips = np.concatenate([nm.symbol_chips(s) for s in self.symbols()]) * 2 - 1
        rail_i = chips[0::2]
        rail_q = chips[1::2]
        n = np.arange(self.length())
        index_i = np.floor(n * self.rate / SAMPLES_PER_CHIP).astype(np.int64)
        index_q = np.floor((n - SAMPLES_PER_CHIP // 2) * self.rate / SAMPLES_PER_CHIP).astype(np.int64)
        out = np.zeros(len(n), dtype=complex)
        on_i = index_i < len(rail_i)
        on_q = (index_q >= 0) & (index_q < len(rail_q))
        out[on_i] += rail_i[index_i[on_i]]
        out[on_q] += 1j * rail_q[index_q[on_q]]
        return out * self.amplitude


class Placed:
    def __init__(self, channel, frame, segment, decided):
        self.channel = channel
        self.frame = frame
        self.segment = segment
        self.decided = decided
        self.truncated = False

    @property
    def symbol_count(self):
        return len(self.frame.symbols())

    def header_sample(self):
        return self.decided + 64 * (self.frame.preamble + 3)

    def end_sample(self):
        end = self.decided + 64 * (self.symbol_count - 1)
        return end + 8 * len(self.frame.code_bits())

    def byte_samples(self):
        phr = self.header_sample()
        if self.frame.coded:
            return [phr + 8 * (8 * i + 32) for i in range(len(self.frame.payload))]
        return [phr + 64 * (2 * i + 2) for i in range(len(self.frame.payload))]


# configuration
def add_simple_sessions(spec, lengths=(2000, 5000), hop_counts=(2, 5)):
    base = 0
    for c in range(8):
        count = int(spec.rng.integers(hop_counts[0], hop_counts[1] + 1))
        length = int(spec.rng.integers(lengths[0], lengths[1] + 1))
        spec.sessions[c] = nm.Session(length, base, count, c, 0)
        for i in range(count):
            spec.hops[base + i] = int(spec.rng.integers(0, 64))
        base += count
        spec.te_entry[c] = c
        spec.te_offset[c] = int(spec.rng.integers(500, 500 + length))


def config_words(spec, start, b0):
    words = []
    if spec.nb_writes:
        words += [(RX_CTRL, spec.rx_ctrl), (PDET_THRESH, spec.thresh), (PDET_HOLDOFF, spec.holdoff),
                  (BIN_STEP, spec.bin_step)]
    words += [(NCO_FREQ + 4 * c, spec.nco[c]) for c in range(8) if spec.nco[c]]
    words += [(HOP + 4 * i, spec.hops[i]) for i in sorted(spec.hops)]
    for entry in sorted(spec.sessions):
        low, high = spec.sessions[entry].words()
        words += [(SCHED + 8 * entry, low), (SCHED + 8 * entry + 4, high)]
    words += te_start_words(spec, b0)
    return words


def te_start_words(spec, b0):
    words = []
    for c in sorted(spec.te_entry):
        start = b0[c] & nm.UWB_MASK
        words += [(TE_START_LO, start & 0xFFFFFFFF), (TE_START_HI, start >> 32),
                  (TE_CH_CTRL + 4 * c, 0x100 | spec.te_entry[c])]
    return words


# strobes
def default_schedule(start, end):
    cycles = []
    for c in range(8):
        count = (2 * (end - start - 7 * c)) // 125 + 1
        k = np.arange(count, dtype=np.int64)
        cycles.append(start + 7 * c + (125 * k) // 2)
    return cycles


def check_spacing(cycles):
    for c, times in enumerate(cycles):
        gaps = np.diff(times)
        if len(gaps) and gaps.min() < 48:
            raise ValueError("channel %d strobes closer than 48 cycles" % c)


# detection placement
def fit_frame(channel_stream, placed, spec, rng):
    frame = placed.frame
    lo = max(0, 4 * (placed.decided - 140))
    hi = 4 * placed.decided + 4
    first_valid = placed.decided - 76 if lo else 0
    nco = spec.nco[placed.channel]

    def trial():
        i, q = place_frames(lo, channel_stream["idle"][lo:hi], channel_stream["frames"], nco, spec.bin_step)
        result = nm.run_channel(i, q, nco, spec.bin_step, first=lo)
        best = result.best
        at = placed.decided - lo // 4
        pre = best[first_valid - lo // 4:at].max() if at > first_valid - lo // 4 else 0
        return pre, int(best[at]), int(result.best_bin[at])

    def good(outcome):
        pre, at, best_bin = outcome
        return pre < spec.thresh <= at and best_bin == frame.bin_index

    if frame.amplitude == 127:
        for _ in range(200):
            if good(trial()):
                return
            frame.phase = float(rng.random())
        raise ValueError("%s: no phase decides the full-scale frame on channel %d" % (spec.name, placed.channel))

    for _ in range(50):
        frame.amplitude = 100
        pre, at, _ = trial()
        low = max(40, int(spec.thresh * 100 / max(at, 1)) - 2)
        high = min(127, int(spec.thresh * 100 / max(pre, 1)) + 2)
        for amplitude in rng.permutation(np.arange(low, high + 1)):
            frame.amplitude = int(amplitude)
            if good(trial()):
                return
        frame.phase = float(rng.random())
    raise ValueError("%s: no amplitude decides the frame on channel %d" % (spec.name, placed.channel))


def segment_bounds(spec, cycles):
    """per channel, the sample ranges between windows that reset the NB domain"""
    cuts = sorted((first, last) for first, last, mask, _ in spec.windows if mask & WINDOW_NB)
    bounds = []
    for times in cycles:
        edges = [0]
        for first, last in cuts:
            edges.append(int(np.searchsorted(times, first)))
            edges.append(int(np.searchsorted(times, last, side="right")))
        edges.append(len(times))
        bounds.append([(edges[2 * n], edges[2 * n + 1]) for n in range(len(edges) // 2)])
    return bounds


def locate(spec, cycles, channel, start, t_us, options):
    """sample index of the target, first sample of its segment, and the designed decided sample"""
    target = start + cycles_of(t_us)
    k = int(np.searchsorted(cycles[channel], target))
    cuts = [last for first, last, mask, _ in spec.windows if mask & WINDOW_NB and last < target]
    a = int(np.searchsorted(cycles[channel], max(cuts), side="right")) if cuts else 0
    local = k - a
    decided = -(-local // 4) + 63
    if "start" in options:
        decided = (options["start"] + 3) // 4 + 63
    return k, a, decided


def build(spec):
    # config and start cycle
    dummy_b0 = {c: 0 for c in spec.te_entry}
    word_count = len(config_words(spec, 0, dummy_b0))
    start = START_BASE + CYCLES_PER_WORD * word_count
    end = start + cycles_of(spec.duration_us)

    # strobes, windows and segments
    cycles = spec.schedule(start, end) if spec.schedule else default_schedule(start, end)
    windows = []
    for window in spec.windows:
        if "after" in window:
            index, offset = window["after"]
            channel, _, frame, options = spec.frames[index]
            spec.windows = windows
            k, a, decided = locate(spec, cycles, channel, start, spec.frames[index][1], options)
            local_start = options.get("start", 4 * (decided - 63))
            first = int(cycles[channel][a + local_start + offset - 1]) + 1
            tag = channel if window.get("decision") else None
        else:
            first = start + cycles_of(window["us"])
            tag = None
        last = first + window["length"] - 1
        windows.append((first, last, window["mask"], tag))
        if window["mask"] & WINDOW_NB:
            cycles = [t[(t < first) | (t > last)] for t in cycles]
    spec.windows = windows
    check_spacing(cycles)
    bounds = segment_bounds(spec, cycles)

    # idle carrier per channel
    idle = []
    for c in range(8):
        turns = float(spec.rng.uniform(-0.02, 0.02))
        idle.append(idle_carrier(len(cycles[c]), IDLE_LEVEL, turns, float(spec.rng.random())))

    # place frames on the segments
    placed = []
    for channel, t_us, frame, options in spec.frames:
        k, a, decided = locate(spec, cycles, channel, start, t_us, options)
        seg = next(n for n, (lo, hi) in enumerate(bounds[channel]) if lo <= k < hi)
        frame.start = options.get("start", 4 * (decided - 63))
        item = Placed(channel, frame, seg, decided)
        item.options = options
        placed.append(item)

    for c in range(8):
        mine = sorted((p for p in placed if p.channel == c), key=lambda p: p.frame.start)
        for before, after in zip(mine, mine[1:]):
            if before.segment == after.segment and after.frame.start < 4 * before.end_sample() + 4:
                raise ValueError("%s: frames on channel %d overlap" % (spec.name, c))

    streams = {}
    for c in range(8):
        for seg, (a, b) in enumerate(bounds[c]):
            streams[(c, seg)] = {"idle": idle[c][a:b], "frames": [], "first": a, "count": b - a}
    for item in placed:
        streams[(item.channel, item.segment)]["frames"].append(item.frame)
        if item.end_sample() * 4 + 4 > streams[(item.channel, item.segment)]["count"]:
            item.truncated = True

    # fit amplitudes, then check the whole run
    enabled = [c for c in range(8) if spec.rx_ctrl >> c & 1]
    for attempt in range(30):
        for item in placed:
            if item.options.get("fit", True) and item.channel in enabled and not item.options.get("fitted"):
                fit_frame(streams[(item.channel, item.segment)], item, spec, spec.rng)
                item.options["fitted"] = True
        results, bad = run_model(spec, streams, placed, enabled)
        if not bad:
            break
        for item in bad:
            if item.options.get("fixed_payload"):
                raise ValueError("%s: frame on channel %d fails its check" % (spec.name, item.channel))
            item.frame.payload = [int(v) for v in spec.rng.integers(0, 256, len(item.frame.payload))]
            item.options["fitted"] = False
    else:
        raise ValueError("%s: frames cannot be placed" % spec.name)

    # the frames must also demodulate from the model's own rotator output, which has no timing tracking
    for item in placed:
        if item.truncated or item.channel not in enabled or not item.options.get("decide", True):
            continue
        if item.options.get("tracked"):
            continue
        result, _ = results[(item.channel, item.segment)]
        got = nm.demodulate(result.i_bin, result.q_bin, item.decided, item.frame.bin_index)
        want = (item.frame.phr, item.frame.payload, item.end_sample())
        if item.frame.raw is not None:
            want = None
        if got != want:
            raise ValueError("%s: frame on channel %d does not demodulate: %r, not %r" % (spec.name, item.channel, got, want))

    # timing engine
    te = build_slots(spec, start, end, cycles, placed, streams, bounds)

    return {
        "spec": spec, "start": start, "end": end, "cycles": cycles, "bounds": bounds,
        "streams": streams, "placed": placed, "results": results, "te": te, "enabled": enabled,
    }


def run_model(spec, streams, placed, enabled):
    results = {}
    bad = []
    for (c, seg), stream in streams.items():
        if c not in enabled:
            continue
        i, q = place_frames(0, stream["idle"], stream["frames"], spec.nco[c], spec.bin_step)
        stream["i"] = i
        stream["q"] = q
        result = nm.run_channel(i, q, spec.nco[c], spec.bin_step)
        mine = [p for p in placed if p.channel == c and p.segment == seg]
        designed = {p.decided: p for p in mine if p.options.get("decide", True)}

        def busy_end(m, delta):
            p = designed.get(m)
            if p is None:
                return m
            if p.truncated:
                return 1 << 40
            return p.end_sample() + delta

        expected = sorted(designed)
        found = None
        for delta in (-16, 0, 64):
            for holdoff in (spec.holdoff - 1, spec.holdoff, spec.holdoff + 1):
                decisions = nm.detect(result, spec.thresh, holdoff, lambda m, d=delta: busy_end(m, d))
                if found is None:
                    found = decisions
                if decisions != found or [d[0] for d in decisions] != expected:
                    bad += offenders(mine, decisions, expected)
        for m, bin_index, _ in found:
            p = designed.get(m)
            if p is not None and bin_index != p.frame.bin_index:
                bad.append(p)
        results[(c, seg)] = (result, found)
    unique = []
    for p in bad:
        if p not in unique:
            unique.append(p)
    return results, unique


def offenders(mine, decisions, expected):
    """frames next to a decision that was not designed or that is missing"""
    got = {d[0] for d in decisions}
    suspects = []
    for m in got.symmetric_difference(expected):
        near = min(mine, key=lambda p: abs(p.end_sample() - m) if p.decided < m else abs(p.decided - m))
        suspects.append(near)
    return suspects


def build_slots(spec, start, end, cycles, placed, streams, bounds):
    until = spec.u0 + uwb_after(end + cycles_of(30))
    earliest = spec.u0 + uwb_after(start)
    if spec.solve_slots:
        spec.solve_slots(spec, earliest, placed, cycles, bounds)
    b0 = {c: earliest + spec.te_offset[c] for c in spec.te_entry}
    uwb_windows = [(first, last) for first, last, mask, _ in spec.windows if mask & WINDOW_UWB]
    restarts = []
    slots = {c: [] for c in spec.te_entry}
    epoch_b0 = dict(b0)
    for first, last in uwb_windows + [(None, None)]:
        limit = until if first is None else spec.u0 + uwb_after(first) - 200
        for c in spec.te_entry:
            for time, hop in nm.slot_boundaries(spec.sessions, spec.hops, spec.te_entry[c], epoch_b0[c], limit):
                slots[c].append((time, hop))
        if first is None:
            break
        restart = {c: spec.u0 + uwb_after(last) + 500 + int(spec.rng.integers(0, 2000)) for c in spec.te_entry}
        restarts.append(te_start_words(spec, restart))
        epoch_b0 = restart
    new_slots = None
    if spec.rewrite:
        saved = dict(spec.sessions)
        spec.sessions.update(spec.rewrite)
        new_slots = {c: nm.slot_boundaries(spec.sessions, spec.hops, spec.te_entry[c], b0[c], until)
                     for c in spec.te_entry}
        spec.sessions = saved
    return {"b0": b0, "slots": slots, "restarts": restarts, "new_slots": new_slots, "until": until}


# outputs
def decision_records(build_out):
    records = []
    for (c, seg), (result, found) in build_out["results"].items():
        a, _ = build_out["bounds"][c][seg]
        times = build_out["cycles"][c]
        for m, bin_index, metric in found:
            records.append((int(times[a + 4 * m + 3]), c, bin_index, metric, m, seg))
    records.sort(key=lambda r: (r[0], r[1]))
    return records


def frame_records(build_out):
    records = []
    decided = {(r[1], r[5], r[4]): r for r in decision_records(build_out)}
    for p in build_out["placed"]:
        if p.channel not in build_out["enabled"] or p.truncated or not p.frame.payload:
            continue
        if (p.channel, p.segment, p.decided) not in decided:
            continue
        a, _ = build_out["bounds"][p.channel][p.segment]
        times = build_out["cycles"][p.channel]

        def cycle_of(m):
            return int(times[a + 4 * m + 3])

        stamp = cycle_of(p.decided)
        head = nm.header_word(p.channel, len(p.frame.payload), p.frame.bin_index, p.frame.coded, stamp)
        records.append((cycle_of(p.header_sample()), p.channel, head))
        byte_end = p.byte_samples()
        for n, word in enumerate(nm.data_words(p.channel, p.frame.payload)):
            last_byte = min(7 * n + 6, len(p.frame.payload) - 1)
            records.append((cycle_of(byte_end[last_byte]), p.channel, word))
    records.sort(key=lambda r: (r[0], r[1]))
    return records


def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as f:
        f.write("%0*x\n" % (digits, len(words)))
        for word in words:
            f.write("%0*x\n" % (digits, word))


def write_case(build_out, folder):
    spec = build_out["spec"]
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    te = build_out["te"]
    start = build_out["start"]

    write_hex(os.path.join(folder, "config.hex"), 44,
              [(a << 32) | d for a, d in config_words(spec, start, te["b0"])])

    strobes = []
    for c in range(8):
        times = build_out["cycles"][c]
        values_i = np.zeros(len(times), dtype=np.int64)
        values_q = np.zeros(len(times), dtype=np.int64)
        for seg, (a, b) in enumerate(build_out["bounds"][c]):
            stream = build_out["streams"][(c, seg)]
            if "i" not in stream:
                i, q = place_frames(0, stream["idle"], stream["frames"], spec.nco[c], spec.bin_step)
            else:
                i, q = stream["i"], stream["q"]
            values_i[a:b] = i
            values_q[a:b] = q
        for t, i, q in zip(times, values_i, values_q):
            strobes.append((int(t), c, int(i) & 0xFF, int(q) & 0xFF))
    strobes.sort()
    write_hex(os.path.join(folder, "dfe.hex"), 48, [(t << 24) | (c << 16) | (i << 8) | q for t, c, i, q in strobes])

    decisions = decision_records(build_out)
    write_hex(os.path.join(folder, "decisions.hex"), 64,
              [(t << 40) | (c << 37) | (b << 34) | (metric << 21) for t, c, b, metric, _, _ in decisions])

    frames = frame_records(build_out)
    write_hex(os.path.join(folder, "frames.hex"), 68, [(c << 65) | word for _, c, word in frames])

    slots = []
    for c, items in te["slots"].items():
        slots += [(time & nm.UWB_MASK, c, hop, time) for time, hop in items]
    slots.sort(key=lambda s: (s[3], s[1]))
    write_hex(os.path.join(folder, "slots.hex"), 64, [(c << 61) | (hop << 55) | t for t, c, hop, _ in slots])
    write_hex(os.path.join(folder, "uwb.hex"), 48, [spec.u0 & nm.UWB_MASK])

    if spec.lag0:
        words = []
        keys = [(c, spec.lag0[c]) for c in build_out["enabled"]]
        keys += [(c, b) for c in build_out["enabled"] for b in range(8) if (c, b) not in keys]
        for c, b in keys:
            result, _ = build_out["results"][(c, 0)]
            for m in range(len(result.lag_i)):
                words.append((c << 37) | (b << 34) | ((m & 0x3FF) << 24)
                             | ((int(result.lag_q[m, b]) & 0xFFF) << 12) | (int(result.lag_i[m, b]) & 0xFFF))
        write_hex(os.path.join(folder, "lag0.hex"), 40, words)

    if spec.windows:
        words = []
        for first, last, mask, tag in spec.windows:
            follow = 0
            if tag is not None:
                follow = 0x8 | (tag << 4)
            words.append((first << 40) | (last << 16) | follow | mask)
        write_hex(os.path.join(folder, "resets.hex"), 64, words)
    if te["restarts"]:
        write_hex(os.path.join(folder, "restart.hex"), 44,
                  [(a << 32) | d for group in te["restarts"] for a, d in group])
    if spec.rewrite:
        words = []
        for entry in sorted(spec.rewrite):
            low, high = spec.rewrite[entry].words()
            words += [((SCHED + 8 * entry) << 32) | low, ((SCHED + 8 * entry + 4) << 32) | high]
        write_hex(os.path.join(folder, "rewrite.hex"), 44, words)
        new = []
        for c, items in te["new_slots"].items():
            new += [(time & nm.UWB_MASK, c, hop, time) for time, hop in items]
        new.sort(key=lambda s: (s[3], s[1]))
        write_hex(os.path.join(folder, "slots_new.hex"), 64, [(c << 61) | (hop << 55) | t for t, c, hop, _ in new])

    return {"decisions": decisions, "frames": frames, "slots": slots, "strobes": len(strobes)}


# runs
def random_frame(spec, size, coded=False, preamble=1, bin_index=None, amplitude=100):
    if bin_index is None:
        bin_index = int(spec.rng.integers(0, 8))
    payload = [int(v) for v in spec.rng.integers(0, 256, size)]
    if not size:
        # a zero PHR byte is two symbol 0s, which would look like a preamble at the frame end
        coded = True
    return Frame(payload, coded=coded, preamble=preamble, amplitude=amplitude,
                 phase=float(spec.rng.random()), bin_index=bin_index)


def run_workload():
    spec = Spec("workload")
    spec.duration_us = 218
    spec.nco = [0, 0x0400, 0xFC00, 0x0123, 0, 0x2000, 0xF800, 0x0040]
    add_simple_sessions(spec)
    plan = [(0, 2, 3, False, 1), (1, 4, 1, True, 1), (2, 6, 1, False, 2), (2, 136, 0, False, 1),
            (3, 1, 1, True, 1), (4, 8, 2, False, 1), (5, 3, 0, False, 1), (5, 92, 1, False, 1),
            (6, 10, 3, False, 1), (7, 60, 1, False, 2)]
    for c, t, size, coded, preamble in plan:
        spec.frames.append((c, t, random_frame(spec, size, coded, preamble), {}))
    return spec


def run_lag0():
    spec = Spec("lag0")
    spec.duration_us = 64
    spec.thresh = 0x1FFF
    spec.nco = [0, 0x0800, 0, 0xF000, 0x0155, 0, 0x3000, 0]
    spec.lag0 = [5, 2, 7, 0, 3, 6, 1, 4]
    add_simple_sessions(spec)

    # two full-scale preamble symbols per channel, each covering the share in which its word is monitored
    share = spec.duration_us / 8.0
    for c, bin_index in enumerate(spec.lag0):
        burst = Frame([], raw=[0, 0], amplitude=127, phase=float(spec.rng.random()), bin_index=bin_index)
        spec.frames.append((c, c * share, burst, {"fit": False, "decide": False}))
    return spec


def run_frames():
    spec = Spec("frames")
    spec.duration_us = 246
    spec.thresh = 0x300
    spec.holdoff = 0x100
    spec.nco = [0x0100, 0, 0, 0xFF00, 0, 0x0A00, 0, 0]
    add_simple_sessions(spec)

    # five whole frames and seven headers fill the 17 places, so the last header drops and seven data words abort
    for c in range(5):
        spec.frames.append((c, 1 + 1.5 * c, random_frame(spec, 1), {}))
    for c in range(8):
        spec.frames.append((c, 118 + 1.5 * c, random_frame(spec, 1), {}))

    # a zero nibble at the end of the first frame would look like a preamble to the second
    for _, _, frame, _ in spec.frames:
        frame.payload = [byte | 0x11 for byte in frame.payload]
    return spec


def run_slot_boundary():
    spec = Spec("slot_boundary")
    spec.duration_us = 36
    spec.thresh = 0x480
    spec.u0 = (1 << 48) - 60000
    offsets = [-130, -25, -10, -3, 0, 3, 10, 25]
    spec.rng.shuffle(offsets)
    base = 0
    for c in range(8):
        for entry, count, slots in ((2 * c, 3, 5), (2 * c + 1, 4, 7)):
            spec.sessions[entry] = nm.Session(int(spec.rng.integers(1200, 2400)), base, count, entry ^ 1, slots)
            for i in range(count):
                spec.hops[base + i] = int(spec.rng.integers(0, 64))
            base += count
        spec.te_entry[c] = 2 * c
        spec.frames.append((c, 1 + 1.5 * c, random_frame(spec, 0), {"offset": offsets[c]}))

    # place a boundary of the first entry at the chosen offset before the decision
    def solve(spec, earliest, placed, cycles, bounds):
        for p in placed:
            c = p.channel
            decided = spec.u0 + uwb_after(int(cycles[c][bounds[c][p.segment][0] + 4 * p.decided + 3]))
            want = decided - p.options["offset"]
            length = spec.sessions[2 * c].length
            steps = min(4, (want - earliest - 500) // length)
            spec.te_offset[c] = want - steps * length - earliest

    spec.solve_slots = solve
    return spec


def run_coded():
    spec = Spec("coded")
    spec.duration_us = 236
    spec.thresh = 0x500
    spec.nco = [0, 0, 0x0200, 0, 0xFE00, 0, 0, 0x1000]
    add_simple_sessions(spec)

    # two coded payloads alone for 16 us, then all eight
    spec.frames.append((0, 0.5, random_frame(spec, 1, True), {}))
    spec.frames.append((1, 2, random_frame(spec, 1, True), {}))
    for c in range(2, 8):
        spec.frames.append((c, 16 + 2 * (c - 2), random_frame(spec, 1, True), {}))
    return spec


def burst_schedule(start, end):
    cycles = [[] for _ in range(8)]
    t = start
    n = 0
    split = start + (end - start) // 2
    while t < end:
        for c in range(8):
            if t < split:
                offset = 0
            else:
                offset = [0, 0, 0, 0, 1, 1, 1, 1][c] * 13
            cycles[c].append(t + offset)
        t += 48 if n % 2 == 0 else 77
        n += 1
    return [np.array(times, dtype=np.int64) for times in cycles]


def run_rate():
    spec = Spec("rate")
    spec.duration_us = 30
    spec.thresh = 0x3C0
    spec.schedule = burst_schedule
    add_simple_sessions(spec)
    spec.frames.append((2, 4, random_frame(spec, 0), {}))
    return spec


def add_event_window(spec, channel, t_us, mask, length):
    spec.frames.append((channel, t_us, random_frame(spec, 0), {}))
    spec.windows.append({"after": (len(spec.frames) - 1, 256), "length": length, "mask": mask, "decision": True})


def run_reset_nb():
    spec = Spec("reset_nb")
    spec.duration_us = 24
    spec.nb_writes = False
    add_simple_sessions(spec, hop_counts=(1, 2))

    # a channel 0 NCO, so that the replayed decision also needs the NCO phase to restart at 0
    spec.nco[0] = 0x0300

    # the decision that every replay repeats, and a preamble that the first reset cuts
    spec.frames.append((0, 0.5, random_frame(spec, 0), {}))
    spec.frames.append((1, 2.5, random_frame(spec, 0), {}))
    return spec


def run_reset_uwb():
    spec = Spec("reset_uwb")
    spec.duration_us = 252
    spec.thresh = 0x440
    spec.holdoff = 0x40
    add_simple_sessions(spec, hop_counts=(1, 2))

    # decisions 6.5 us apart in three rounds, and a frame on channel 0 across the second; the first round
    # gives each channel's decision delay, which stays the same in later rounds
    plan = [(c, 0.5 + 6.5 * c, 2 if c == 0 else 0) for c in range(8)]
    plan += [(c, 86 + 6.5 * c, 0) for c in range(1, 8)]
    plan += [(c, 172 + 6.5 * c, 0) for c in range(8)]
    for c, t, size in plan:
        spec.frames.append((c, t, random_frame(spec, size), {}))
    return spec


def run_reset_all():
    spec = Spec("reset_all")
    spec.duration_us = 44
    spec.nb_writes = False
    add_simple_sessions(spec, hop_counts=(1, 2))
    for c in range(4):
        spec.frames.append((c, 0.5 + 1.5 * c, random_frame(spec, 0), {}))
    spec.windows.append({"us": 17, "length": 2000, "mask": WINDOW_APB})
    for c in range(4, 8):
        spec.frames.append((c, 12 + 3 * (c - 4), random_frame(spec, 0), {}))
    return spec


def run_epoch_stall():
    spec = Spec("epoch_stall")
    spec.duration_us = 860
    spec.rx_ctrl = 0x7F
    add_simple_sessions(spec)

    # channel 7 is disabled and still carries two frames, which must give no decision
    # the long frames of the case set ride on this run, which lasts 1 ms anyway
    plan = [(0, 1, 0, True), (0, 90, 8, False), (1, 3, 7, True), (2, 5, 0, True), (2, 95, 0, True),
            (3, 7, 0, True), (3, 97, 7, False), (4, 9, 0, True), (4, 99, 0, True), (5, 11, 0, True),
            (5, 101, 2, True), (6, 13, 0, True), (6, 103, 0, True), (7, 15, 0, True), (7, 105, 1, False)]
    for c, t, size, coded in plan:
        spec.frames.append((c, t, random_frame(spec, size, coded), {}))

    # chip clocks 0.15% fast and slow, so that timing tracking moves the window both ways
    for c, t, rate in ((4, 200, 1.0015), (6, 220, 0.9985)):
        payload = [int(v) for v in spec.rng.integers(0, 256, 8)]
        frame = DriftFrame(payload, rate, preamble=1, phase=float(spec.rng.random()), bin_index=int(spec.rng.integers(0, 8)))
        spec.frames.append((c, t, frame, {"tracked": True}))

    # a preamble symbol and twelve symbols without the SFD, then a frame that needs the channel idle again
    search = [0, 5, 9, 12, 3, 14, 6, 1, 11, 8, 2, 13, 4]
    spec.frames.append((1, 450, Frame([], raw=search, phase=float(spec.rng.random()), bin_index=2), {}))
    spec.frames.append((1, 680, random_frame(spec, 2), {}))
    return spec


def run_scan_clk_idle():
    spec = Spec("scan_clk_idle")
    spec.duration_us = 44
    add_simple_sessions(spec)
    for c, t in ((0, 0.5), (2, 3), (5, 18), (7, 23)):
        spec.frames.append((c, t, random_frame(spec, 0), {}))
    return spec


def run_tables():
    spec = Spec("tables")
    spec.duration_us = 48
    layout = {
        0: (1400, 250, 6, 0, 0),
        1: (1800, 10, 3, 2, 4), 2: (1200, 20, 5, 1, 3),
        3: (2400, 30, 2, 4, 2), 4: (1024, 40, 4, 5, 5), 5: (2600, 50, 1, 3, 1),
        6: (1700, 60, 3, 6, 0), 7: (1300, 70, 4, 7, 0), 8: (2100, 80, 2, 8, 0), 9: (1100, 90, 5, 9, 0),
    }
    for entry, fields in layout.items():
        spec.sessions[entry] = nm.Session(*fields)
    for c, entry in enumerate((0, 1, 3, 4, 6, 7, 8, 9)):
        spec.te_entry[c] = entry
        spec.te_offset[c] = 600 + 150 * c
    spec.rewrite = {6: nm.Session(1900, 160, 3, 6, 0), 7: nm.Session(1500, 170, 4, 7, 0)}

    # only the hop entries that some session reads, old or new
    for session in list(layout.values()) + [(0, 160, 3), (0, 170, 4)]:
        for i in range(session[1], session[1] + session[2]):
            spec.hops[i] = (i * 37 + 5) % 32 | (32 if i >= 128 else 0)
    for c, t in ((1, 0.5), (4, 8), (5, 20)):
        spec.frames.append((c, t, random_frame(spec, 0), {}))
    return spec


RUN_SPECS = {
    "workload": run_workload, "lag0": run_lag0, "frames": run_frames, "slot_boundary": run_slot_boundary,
    "coded": run_coded, "rate": run_rate, "reset_nb": run_reset_nb, "reset_uwb": run_reset_uwb,
    "reset_all": run_reset_all, "epoch_stall": run_epoch_stall, "scan_clk_idle": run_scan_clk_idle,
    "tables": run_tables,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", choices=RUNS)
    args = parser.parse_args()
    names = [args.only] if args.only else RUNS
    summary = {}
    for name in names:
        out = build(RUN_SPECS[name]())
        files = write_case(out, os.path.join(args.out, name))
        summary[name] = (out, files)
        print(describe(name, out, files, os.path.join(args.out, name)))
    if not args.only:
        write_readme(args.out, summary)


def describe(name, out, files, folder):
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    last = max(int(t[-1]) for t in out["cycles"] if len(t))
    return "%-14s start %6d  last strobe %8d  strobes %7d  decisions %3d  frame words %3d  slots %5d  %7.1f kB" % (
        name, out["start"], last, files["strobes"], len(files["decisions"]), len(files["frames"]),
        len(files["slots"]), size / 1000.0)


def stall_drops(decisions):
    """EPOCH_DROPS when epoch_ready is low from before the first decision until after the last"""
    if not decisions:
        return 0
    first = decisions[0][1]
    counts = [sum(1 for d in decisions if d[1] == c) for c in range(8)]
    counts[first] -= 1
    kept = 1 + sum(1 for n in counts if n)
    return len(decisions) - kept


README_TEXT = """Testbench case files
====================

Every file below this folder is written by ``python3 model/gen_cases.py`` (``make
cases``) and must not be edited by hand. The generator uses fixed seeds, so a
rerun gives the same files. ``--only RUN`` rewrites one run and ``--out DIR``
writes elsewhere. The formats of config.hex, dfe.hex, lag0.hex, decisions.hex,
frames.hex, slots.hex and uwb.hex are those of the Lukuga-NBRX verification
plan (Case files), and the first line of every file is the word count in hex.

Stimulus
--------

The bench applies config.hex before the stimulus. The first DFE strobe of a
run is placed at cycle 600 + 30 * W, where W is the number of words in
config.hex. The configuration takes about 25 cycles a word after a start
near cycle 150, and the bench fails a run whose strobe cannot be driven in
time, so the rule keeps a margin of some 700 cycles. Unless
the run says otherwise, sample k of channel c is strobed in cycle
start + 7c + floor(62.5k), so both cycle parities occur. Strobes continue for
the whole run on every channel, and channels between frames carry a
low-level carrier (amplitude 3).

Frames are noise-free O-QPSK with rectangular chips, 16 input samples per rail
chip and the Q rail 8 samples late, at the centre frequency of the decided bin
plus the channel's NCO frequency. Each frame starts on an input sample 4j of
its channel (counted from the channel's first sample after reset), so chip
transitions follow a sample 4m+3 that ends a 4 MS/s output. The amplitude of
every frame is chosen so that the first sample at or above PDET_THRESH is the
sample that ends the first preamble symbol window, and the generator checks
this. It also checks that the decisions do not change when the end of a
frame's busy time moves between 16 samples early and 64 samples late, or when
the hold-off is one sample shorter or longer, so these details of the RTL
cannot change the expected results. A frame starts after the previous frame
of its channel has ended, and these checks make sure that the busy time and
the hold-off of the earlier frame have passed. Frames have one preamble
symbol unless a run needs more. Frames with a zero PHR length carry
the PHR byte 0x80, because the byte 0x00 is two symbol 0s and would give a
preamble-like correlation at the end of the frame. Coded frames switch to
continuous-phase FSK (+250 kHz for a code bit 1) at the end of the PHR's I
rail, 32 input samples per code bit.

Expected results
----------------

decisions.hex is in the order of the completing strobe cycle, then channel.
Decisions of channels whose completing strobes share a cycle may be made in
either order. frames.hex is in the order in which the model completes the
words, which is exact within a channel only, so the bench should compare the
words of each channel in turn. A frame's header carries the completing strobe
cycle of its decision in bits 55:24.

slots.hex lists every slot boundary from each channel's TE_START up to about
30 us of UWB time after the last strobe, in time order (ties by channel). The
bench should compare the hop strobes it sees with the beginning of each
channel's list. Boundary times were derived with NB edge 1 and UWB edge 1 taken
at the same instant and with uwb_time at UWB edge 1 from uwb.hex. Only the
TE_START values depend on this, and they lie at least 500 UWB cycles after the
stimulus start.

Additional files
----------------

resets.hex, restart.hex, rewrite.hex and slots_new.hex are described in the
Lukuga-NBRX verification plan (Case files). The testbench places the resets of
its reset runs itself and reads neither resets.hex nor restart.hex. reset_all
has one presetn window. reset_nb has none, because the bench replays the start
of its stimulus after every reset, and reset_uwb has none, because rst_uwb_n
alone changes nothing on the NB side, so its decisions and frames are those of
an undisturbed run. The expectations of a run with windows assume that the named
resets are asserted once inside each window and released, and that the
restart writes complete before the window's last cycle.

* A window that names rst_nb_n has no DFE strobes inside it. It starts the NB
  model afresh from the first strobe after the window, and a frame cut by the
  window gives no frame words.
* A window that follows a decision starts in the cycle after the decision's
  completing strobe, so the decision itself is made inside the window, up to
  256 cycles after its first cycle.
* In the tables run the rewritten entries keep their hop sequence length and
  slot count, so boundary i of a channel has hop index i modulo that length
  under either entry. After the rewrite each slot of channels 4 and 5 must
  follow either the old entry (slots.hex) or the new one (the hop number of
  boundary i in slots_new.hex and the new slot length), and must not return to
  the old one after the first new slot. Only the hop entries that a session
  reads are written. Those from 128 up have bit 5 set, the others have it
  clear, and the new entries point at the upper half.

Runs
----

{table}

Thresholds, hold-offs and NCO settings are in each run's config.hex. reset_all
writes no NB register, and reset_nb only NCO_FREQ0, so their NB configuration
is otherwise the reset value. The bench writes NCO_FREQ0 again after every
rst_nb_n of reset_nb, and the replayed decision on channel 0 repeats only if
the NCO phase restarts at 0.

In the frames run the bench holds frame_ready low against 17 places in the
output FIFO and register. Five one-byte frames on channels 0 to 4 take 10
places, and a second wave of one-byte frames on all eight channels brings seven
headers that take the rest. The header of channel 7 is then dropped and the
data words of channels 0 to 6 are aborted, so FRAME_DROPS reads 1, FRAME_ABORTS
reads 7, and every channel but 7 gives an abort word once frame_ready rises.

epoch_stall carries the long frames of the case set (8 and 7 bytes uncoded, 7
bytes coded), because the run lasts more than 1 ms in any case. Its stimulus
ends after 860 us. Channel 7 is disabled (RX_CTRL 0x7F) and still receives two
frames, which must give no decision. With epoch_ready held low from before
the first decision until after the last, the first epoch waits in the output
register and every channel keeps one more, so EPOCH_DROPS reads {stall}.

Two 8-byte frames of epoch_stall (channels 4 and 6) have a chip clock 0.15%
fast and 0.15% slow, so the frame slips by 8 input samples, two 4 MS/s samples,
from its decision to its end. The model has no timing tracking and misreads the
last byte of the slow one, so the generator does not demodulate these two, and
their expected words are the transmitted bytes. Channel 1 then carries one
preamble symbol followed by twelve symbols that contain no SFD. The decision
must end in the SFD timeout with no frame word, and the frame that follows on
channel 1 must be received.

slot_boundary places one decision on each channel, at an offset from -130 to
+25 clk_uwb cycles from a slot boundary. reset_uwb has 23 decisions 6.5 us
apart in three rounds, one per channel and round (channel 0 has none in the
second), and a two-byte frame on channel 0 across the second round. rate has
bursts of strobes and no frames with a payload.

The lag0 run has two full-scale preamble symbols on each channel (127 per
rail, which saturates the rotator and drives many inputs to -128), each in a
different bin, and PDET_THRESH at its maximum, so no decision is made. Channel
c carries its burst from 8c us after the start, where the bench monitors word
(c, bin). lag0.hex holds every lag-0 value of every word, each from sample
m = 0, with the burst's word of each channel first, channel by channel, and
then the other words in order of w = 8c + b.
"""


def write_readme(folder, summary):
    header = ("run", "start", "last strobe", "sim. time (us)", "strobes", "decisions", "frame words",
              "slots", "size (kB)")
    rows = []
    stall = 0
    for name in RUNS:
        out, files = summary[name]
        run_folder = os.path.join(folder, name)
        size = sum(os.path.getsize(os.path.join(run_folder, f)) for f in os.listdir(run_folder))
        last = max(int(t[-1]) for t in out["cycles"] if len(t))
        rows.append((name, str(out["start"]), str(last), "%.0f" % (last / 1000.0), str(files["strobes"]),
                     str(len(files["decisions"])), str(len(files["frames"])), str(len(files["slots"])),
                     "%.0f" % (size / 1000.0)))
        if name == "epoch_stall":
            stall = stall_drops(files["decisions"])
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    with open(os.path.join(folder, "README.rst"), "w") as f:
        f.write(README_TEXT.format(table="\n".join(lines), stall=stall))


if __name__ == "__main__":
    main()
