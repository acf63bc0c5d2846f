import numpy as np

CORR_TAPS = 64
UWB_MASK = (1 << 48) - 1


# sine and cosine tables
def _sin_table():
    quarter = [int(np.floor(127 * np.sin(2 * np.pi * a / 64) + 0.5)) for a in range(17)]
    table = [0] * 64
    for a in range(64):
        r = a % 32
        value = quarter[r] if r <= 16 else quarter[32 - r]
        table[a] = value if a < 32 else -value
    return np.array(table, dtype=np.int64)


SIN_TABLE = _sin_table()
COS_TABLE = np.roll(SIN_TABLE, -16)


# chip sequences
SYMBOL0 = "11011001110000110101001000101110"


def symbol_chips(symbol):
    base = [int(ch) for ch in SYMBOL0]
    shift = 4 * (symbol & 7)
    chips = [base[(i - shift) % 32] for i in range(32)]
    if symbol >= 8:
        chips = [c ^ (i & 1) for i, c in enumerate(chips)]
    return chips


def _reference():
    c = [1 if ch == "1" else -1 for ch in SYMBOL0]
    ref_i = np.array([c[2 * (s // 4)] for s in range(64)], dtype=np.int64)
    ref_q = np.array([c[(2 * ((s - 2) // 4) + 1) % 32] for s in range(64)], dtype=np.int64)
    return ref_i, ref_q


REF_I, REF_Q = _reference()


def sat(x, limit):
    return np.clip(x, -limit, limit)


# front end
def nco_derotate(i_in, q_in, nco_freq, first=0):
    k = np.arange(first, first + len(i_in), dtype=np.int64)
    a = ((k * nco_freq) & 0xFFFF) >> 10
    c = COS_TABLE[a]
    s = SIN_TABLE[a]
    i_out = sat((i_in * c + q_in * s) >> 7, 127)
    q_out = sat((q_in * c - i_in * s) >> 7, 127)
    return i_out, q_out


CIC_TAPS = np.array([1, 2, 3, 4, 3, 2, 1], dtype=np.int64)


def cic_fir(x):
    outputs = len(x) // 4
    padded = np.concatenate([np.zeros(3, dtype=np.int64), np.asarray(x, dtype=np.int64)])
    y = np.zeros(outputs, dtype=np.int64)
    for j, weight in enumerate(CIC_TAPS):
        # x[4m+3-j] sits at padded index 4m+6-j
        y += weight * padded[6 - j: 6 - j + 4 * outputs: 4]
    return y >> 4


def cic_integrate_comb(x, width=14):
    mask = (1 << width) - 1
    top = 1 << (width - 1)

    def wrap(v):
        v &= mask
        return v - (1 << width) if v & top else v

    acc1 = 0
    acc2 = 0
    last_v = 0
    last_c1 = 0
    out = []
    for n, sample in enumerate(x):
        acc1 = wrap(acc1 + int(sample))
        acc2 = wrap(acc2 + acc1)
        if n % 4 == 3:
            c1 = wrap(acc2 - last_v)
            c2 = wrap(c1 - last_c1)
            last_v = acc2
            last_c1 = c1
            out.append(c2 >> 4)
    return np.array(out, dtype=np.int64)


def front_end(i_in, q_in, nco_freq, first=0):
    i_rot, q_rot = nco_derotate(np.asarray(i_in, dtype=np.int64), np.asarray(q_in, dtype=np.int64), nco_freq, first)
    return cic_fir(i_rot), cic_fir(q_rot)


# bin rotator
def bin_rotate(y_i, y_q, bin_step, first=0):
    m = np.arange(first, first + len(y_i), dtype=np.int64)
    phase = (m * bin_step) & 0xFFFF
    factors = 2 * np.arange(8, dtype=np.int64) - 7
    a = ((phase[:, None] * factors[None, :]) & 0xFFFF) >> 10
    c = COS_TABLE[a]
    s = SIN_TABLE[a]
    yi = y_i[:, None]
    yq = y_q[:, None]
    i_bin = sat((yi * c + yq * s) >> 10, 15)
    q_bin = sat((yq * c - yi * s) >> 10, 15)
    return i_bin, q_bin


# correlator
def correlate(i_bin, q_bin, taps=CORR_TAPS):
    count = i_bin.shape[0]
    lag_i = np.zeros(i_bin.shape, dtype=np.int64)
    lag_q = np.zeros(i_bin.shape, dtype=np.int64)
    for k in range(min(taps, count)):
        s = 63 - k
        part_i = REF_I[s] * i_bin + REF_Q[s] * q_bin
        part_q = REF_I[s] * q_bin - REF_Q[s] * i_bin
        lag_i[k:] += part_i[:count - k]
        lag_q[k:] += part_q[:count - k]
    return lag_i, lag_q


def correlate_recursive(i_bin, q_bin, taps=CORR_TAPS):
    # the macro update of one word, lag by lag
    lags_i = np.zeros(taps + 1, dtype=np.int64)
    lags_q = np.zeros(taps + 1, dtype=np.int64)
    out_i = []
    out_q = []
    for ib, qb in zip(i_bin, q_bin):
        new_i = np.zeros(taps + 1, dtype=np.int64)
        new_q = np.zeros(taps + 1, dtype=np.int64)
        for k in range(taps):
            s = 63 - k
            new_i[k] = lags_i[k + 1] + REF_I[s] * ib + REF_Q[s] * qb
            new_q[k] = lags_q[k + 1] + REF_I[s] * qb - REF_Q[s] * ib
        lags_i = new_i
        lags_q = new_q
        out_i.append(int(new_i[0]))
        out_q.append(int(new_q[0]))
    return np.array(out_i), np.array(out_q)


def symbol_reference(symbol):
    c = [1 if ch else -1 for ch in symbol_chips(symbol)]
    ref_i = np.array([c[2 * (s // 4)] for s in range(64)], dtype=np.int64)
    ref_q = np.array([c[(2 * ((s - 2) // 4) + 1) % 32] for s in range(64)], dtype=np.int64)
    return ref_i, ref_q


SYMBOL_REFS = [symbol_reference(s) for s in range(16)]


def despread(i_bin, q_bin, end):
    """symbol with the largest correlation magnitude over the 64 samples ending at end"""
    window_i = i_bin[end - 63:end + 1]
    window_q = q_bin[end - 63:end + 1]
    scores = []
    for ref_i, ref_q in SYMBOL_REFS:
        corr_i = int(np.sum(ref_i * window_i + ref_q * window_q))
        corr_q = int(np.sum(ref_i * window_q - ref_q * window_i))
        scores.append(abs(corr_i) + abs(corr_q))
    return int(np.argmax(scores))


def discriminate(i_bin, q_bin, first, count):
    bits = []
    for j in range(count):
        lo = first + 8 * j
        n = np.arange(lo, lo + 8)
        value = np.sum(q_bin[n] * i_bin[n - 1] - i_bin[n] * q_bin[n - 1])
        bits.append(1 if value > 0 else 0)
    return bits


def demodulate(i_bin, q_bin, decided, bin_index, max_symbols=12):
    """PHR, payload and last sample of the frame, or None when no SFD is found"""
    ib = i_bin[:, bin_index]
    qb = q_bin[:, bin_index]
    m = decided
    symbols = []
    for _ in range(max_symbols):
        m += 64
        if m >= len(ib):
            return None
        symbols.append(despread(ib, qb, m))
        if symbols[-2:] == [7, 10]:
            break
    else:
        return None
    phr = despread(ib, qb, m + 64) | despread(ib, qb, m + 128) << 4
    m += 128
    length = phr & 0x7F
    if phr & 0x80:
        if not length:
            return phr, [], m
        code = discriminate(ib, qb, m + 1, 2 * (8 * length + 24))
        return phr, bits_to_bytes(viterbi_decode(code)[:8 * length]), m + 8 * len(code)
    payload = []
    for _ in range(length):
        low = despread(ib, qb, m + 64)
        high = despread(ib, qb, m + 128)
        payload.append(low | high << 4)
        m += 128
    return phr, payload, m


def metrics(lag_i, lag_q):
    return np.abs(lag_i) + np.abs(lag_q)


class ChannelResult:
    def __init__(self, y_i, y_q, lag_i, lag_q, i_bin=None, q_bin=None):
        self.i_bin = i_bin
        self.q_bin = q_bin
        self.y_i = y_i
        self.y_q = y_q
        self.lag_i = lag_i
        self.lag_q = lag_q
        self.metric = metrics(lag_i, lag_q)
        self.best_bin = np.argmax(self.metric, axis=1)
        self.best = self.metric[np.arange(len(self.best_bin)), self.best_bin]


def run_channel(i_in, q_in, nco_freq, bin_step, taps=CORR_TAPS, first=0):
    """first is the index of the first input sample, a multiple of 4"""
    y_i, y_q = front_end(i_in, q_in, nco_freq, first)
    i_bin, q_bin = bin_rotate(y_i, y_q, bin_step, first // 4)
    lag_i, lag_q = correlate(i_bin, q_bin, taps)
    return ChannelResult(y_i, y_q, lag_i, lag_q, i_bin, q_bin)


# preamble detector
def detect(result, thresh, holdoff, busy_end):
    """busy_end(m) gives the last busy sample for a decision at sample m"""
    decisions = []
    blocked_until = -1
    for m in np.nonzero(result.best >= thresh)[0]:
        m = int(m)
        if m <= blocked_until:
            continue
        decisions.append((m, int(result.best_bin[m]), int(result.best[m])))
        blocked_until = max(m + holdoff, busy_end(m))
    return decisions


# convolutional code
def parity(value):
    return bin(value).count("1") & 1


def conv_encode(bits):
    state = 0
    out = []
    for bit in bits:
        register = (bit << 3) | state
        out.append(parity(register & 0o17))
        out.append(parity(register & 0o15))
        state = register >> 1
    return out


def viterbi_decode(code_bits):
    steps = len(code_bits) // 2
    inf = 1 << 30
    metric = [0] + [inf] * 7
    history = []
    for j in range(steps):
        pair = code_bits[2 * j: 2 * j + 2]
        new_metric = [inf] * 8
        choice = [0] * 8
        for state in range(8):
            if metric[state] >= inf:
                continue
            for bit in (0, 1):
                register = (bit << 3) | state
                expect = (parity(register & 0o17), parity(register & 0o15))
                cost = metric[state] + (expect[0] != pair[0]) + (expect[1] != pair[1])
                nxt = register >> 1
                if cost < new_metric[nxt]:
                    new_metric[nxt] = cost
                    choice[nxt] = state
        metric = new_metric
        history.append(choice)
    state = 0
    bits = []
    for choice in reversed(history):
        bits.append(state >> 2)
        state = choice[state]
    return bits[::-1]


def bytes_to_bits(data):
    return [(byte >> i) & 1 for byte in data for i in range(8)]


def bits_to_bytes(bits):
    return [sum(bits[8 * n + i] << i for i in range(8)) for n in range(len(bits) // 8)]


# frame words
def header_word(channel, length, bin_index, coded, stamp):
    word = channel | (1 << 3) | ((length & 0xFF) << 8) | (bin_index << 16)
    word |= (1 if coded else 0) << 19
    word |= (stamp & 0xFFFFFFFF) << 24
    return word


def data_words(channel, payload):
    words = []
    for start in range(0, len(payload), 7):
        chunk = payload[start:start + 7]
        last = start + 7 >= len(payload)
        word = channel | ((1 if last else 0) << 4) | (len(chunk) << 5)
        for i, byte in enumerate(chunk):
            word |= byte << (8 * i + 8)
        words.append(word)
    return words


# timing engine
class Session:
    def __init__(self, length, hop_base, hop_count, next_entry, slots):
        self.length = length
        self.hop_base = hop_base
        self.hop_count = hop_count
        self.next_entry = next_entry
        self.slots = slots

    def words(self):
        low = (self.length & 0xFFFFFF) | ((self.hop_base & 0xFF) << 24)
        high = (self.hop_count & 0xFF) | ((self.next_entry & 0xFF) << 8) | ((self.slots & 0xFF) << 16)
        return low, high


def slot_boundaries(sessions, hops, entry, start, until):
    """boundaries from start (unbounded integer time) up to and including until"""
    boundaries = []
    hop_index = 0
    taken = 0
    time = start
    while time <= until:
        session = sessions[entry]
        hop_length = session.hop_count or 256
        boundaries.append((time, hops[(session.hop_base + hop_index) % 256]))
        time += session.length
        taken += 1
        if session.slots and taken == session.slots:
            entry = session.next_entry
            hop_index = 0
            taken = 0
        else:
            hop_index = (hop_index + 1) % hop_length
    return boundaries


def convert_stamp(n_now, stamp, u_now):
    e = min((n_now - stamp) % (1 << 32), (1 << 24) - 1)
    conv = e - ((e * 1678) >> 20)
    return (u_now - conv) & UWB_MASK


def epoch_of(time, previous, next_boundary):
    if ((time - previous) & UWB_MASK) >= (1 << 47) or time == previous:
        return previous
    return next_boundary
