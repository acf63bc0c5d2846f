import numpy as np

from nbrx_model import bytes_to_bits, conv_encode, symbol_chips

SAMPLES_PER_CHIP = 16
SAMPLES_PER_SYMBOL = 256
SAMPLES_PER_CODE_BIT = 32
FSK_TURNS_PER_SAMPLE = 250e3 / 16e6
SFD = 0xA7
TAIL_BITS = 24


def frame_symbols(preamble, phr, payload):
    symbols = [0] * preamble
    for byte in [SFD, phr] + list(payload):
        symbols += [byte & 0xF, byte >> 4]
    return symbols


class Frame:
    """one frame on one channel, placed by its first input sample"""

    def __init__(self, payload, coded=False, preamble=2, amplitude=100, phase=0.0, bin_index=0, raw=None):
        self.raw = raw
        self.payload = list(payload)
        self.coded = coded
        self.preamble = preamble
        self.amplitude = amplitude
        self.phase = phase
        self.bin_index = bin_index
        self.start = 0

    @property
    def phr(self):
        return (len(self.payload) & 0x7F) | (0x80 if self.coded else 0)

    def symbols(self):
        if self.raw is not None:
            return list(self.raw)
        if self.coded:
            return frame_symbols(self.preamble, self.phr, [])
        return frame_symbols(self.preamble, self.phr, self.payload)

    def code_bits(self):
        if self.raw is not None or not self.coded or not self.payload:
            return []
        return conv_encode(bytes_to_bits(self.payload) + [0] * TAIL_BITS)

    def oqpsk_length(self):
        return SAMPLES_PER_SYMBOL * len(self.symbols())

    def length(self):
        bits = len(self.code_bits())
        if bits:
            return self.oqpsk_length() + SAMPLES_PER_CODE_BIT * bits
        return self.oqpsk_length() + SAMPLES_PER_CHIP // 2

    def baseband(self):
        """complex baseband of the frame, before the frequency offset"""
        symbols = self.symbols()
        body = self.oqpsk_length()
        out = np.zeros(self.length(), dtype=complex)
        chips = np.concatenate([symbol_chips(s) for s in symbols]) * 2 - 1
        rail_i = np.repeat(chips[0::2], SAMPLES_PER_CHIP)
        rail_q = np.repeat(chips[1::2], SAMPLES_PER_CHIP)
        out[:body] += rail_i
        half = SAMPLES_PER_CHIP // 2
        out[half:body + half] += 1j * rail_q
        out *= self.amplitude
        bits = self.code_bits()
        if bits:
            # the code bits take over at the end of the i rail and cut the last q half chip
            freq = np.repeat(np.array(bits) * 2 - 1, SAMPLES_PER_CODE_BIT) * FSK_TURNS_PER_SAMPLE
            turns = np.cumsum(freq) - freq[0] + 0.125
            radius = min(self.amplitude * np.sqrt(2), 127.0)
            out[body:] = radius * np.exp(2j * np.pi * turns)
        return out


def quantize(x):
    i = np.clip(np.floor(x.real + 0.5), -128, 127).astype(np.int64)
    q = np.clip(np.floor(x.imag + 0.5), -128, 127).astype(np.int64)
    return i, q


def idle_carrier(count, level, turns_per_sample, phase):
    k = np.arange(count)
    return level * np.exp(2j * np.pi * (turns_per_sample * k + phase))


def place_frames(first, idle, frames, nco_freq, bin_step):
    """input samples first onwards, with the frames added on top of idle"""
    x = np.array(idle, dtype=complex)
    count = len(x)
    for frame in frames:
        wave = frame.baseband()
        lo = max(frame.start, first)
        hi = min(frame.start + len(wave), first + count)
        if lo >= hi:
            continue
        span = np.arange(lo, hi)
        offset = (2 * frame.bin_index - 7) * bin_step / float(1 << 18)
        turns = nco_freq * span / 65536.0 + offset * (span - frame.start) + frame.phase
        x[lo - first:hi - first] += wave[lo - frame.start:hi - frame.start] * np.exp(2j * np.pi * turns)
    return quantize(x)
