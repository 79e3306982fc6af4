"""Channelizer reference model"""

import math
from functools import lru_cache
from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

FFT_POINTS = 256
BLOCK_STEP = 192
CHANNELS = 16
PARTITIONS = 4
CHANNELS_PER_PARTITION = 4
CHANNEL_BINS = 32
WEIGHT_WORDS = 256
FIRST_SENT = 4
LAST_SENT = 27
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


@dataclass(frozen=True)
class BlockSettings:
    fft_shift: int = 0xFF
    ifft_shift: tuple = (0, 0, 0, 0)
    page: tuple = (0, 0, 0, 0)


class Transfer(NamedTuple):
    tid: int
    tlast: int
    tdata: int


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV8 = np.array([bitrev(t, 8) for t in range(FFT_POINTS)])
BITREV5 = np.array([bitrev(t, 5) for t in range(CHANNEL_BINS)])


def q(x):
    return min(max(math.floor(32768 * x + 0.5), SAMPLE_MIN), SAMPLE_MAX)


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


@lru_cache(maxsize=None)
def forward_twiddle(e, size):
    angle = 2 * math.pi * e / size
    return q(math.cos(angle)), q(-math.sin(angle))


@lru_cache(maxsize=None)
def inverse_twiddle(i, stage):
    angle = 2 * math.pi * i / (1 << stage)
    return q(math.cos(angle)), q(math.sin(angle))


def pack(value):
    return ((int(value[1]) & 0xFFFF) << 16) | (int(value[0]) & 0xFFFF)


def unpack(word):
    i = word & 0xFFFF
    q_part = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i,
            q_part - 0x10000 if q_part & 0x8000 else q_part)


class FixedPoint:
    """Exact arithmetic on int64 arrays of shape (n, 2) holding (re, im)."""

    def __init__(self):
        self.overflow = False

    def load(self, values):
        values = np.asarray(values)
        if np.iscomplexobj(values):
            values = np.stack([values.real, values.imag], axis=-1)
        return np.array(values, dtype=np.int64).reshape(-1, 2)

    def sat(self, value):
        clipped = np.clip(value, SAMPLE_MIN, SAMPLE_MAX)
        if np.any(clipped != value):
            self.overflow = True
        return clipped

    def butterfly(self, a, b, shift):
        return self.sat(rnd(a + b, shift)), self.sat(rnd(a - b, shift))

    def minus_j(self, value):
        return np.stack([value[:, 1], -value[:, 0]], axis=1)

    def plus_j(self, value):
        return np.stack([-value[:, 1], value[:, 0]], axis=1)

    def multiply(self, value, twiddles):
        w = np.array(twiddles, dtype=np.int64).reshape(-1, 2)
        real = value[:, 0] * w[:, 0] - value[:, 1] * w[:, 1]
        imag = value[:, 0] * w[:, 1] + value[:, 1] * w[:, 0]
        return np.stack([self.sat(rnd(real, 15)), self.sat(rnd(imag, 15))], axis=1)

    def weight(self, value, gains):
        gains = np.asarray(gains, dtype=np.int64).reshape(-1, 1)
        return self.sat(rnd(value * gains, 14))


class ExactFloat:
    """Unscaled complex arithmetic with exact twiddles, for checking the definitions."""

    overflow = False

    def load(self, values):
        values = np.asarray(values)
        if not np.iscomplexobj(values) and values.ndim == 2:
            values = values[:, 0] + 1j * values[:, 1]
        return np.array(values, dtype=np.complex128).reshape(-1)

    def butterfly(self, a, b, shift):
        return a + b, a - b

    def minus_j(self, value):
        return -1j * value

    def plus_j(self, value):
        return 1j * value

    def multiply(self, value, angles):
        return value * np.exp(1j * np.asarray(angles, dtype=float))

    def weight(self, value, gains):
        return value * np.asarray(gains, dtype=float) / 16384


def forward_fft(block, shift, arith=None):
    """Return the 256 bins in position order (X[bitrev8(t)] at t) and the overflow flag."""
    arith = arith or FixedPoint()
    x = arith.load(block)
    assert len(x) == FFT_POINTS
    position = np.arange(FFT_POINTS)
    exact = isinstance(arith, ExactFloat)

    for pair in range(4):
        size = FFT_POINTS >> (2 * pair)
        r = position % size
        n1 = r // (size // 2)
        n2 = (r // (size // 4)) % 2
        n3 = r % (size // 4)

        # Run stage 2p+1
        shift_bit = (shift >> (2 * pair)) & 1
        top = position[n1 == 0]
        bottom = top + size // 2
        x[top], x[bottom] = arith.butterfly(x[top], x[bottom], shift_bit)

        # Rotate the lower half by -j and run stage 2p+2
        shift_bit = (shift >> (2 * pair + 1)) & 1
        top = position[n2 == 0]
        bottom = top + size // 4
        lower = x[bottom]
        rotate = n1[top] == 1
        lower[rotate] = arith.minus_j(lower[rotate])
        x[top], x[bottom] = arith.butterfly(x[top], lower, shift_bit)

        # Apply the twiddles between pairs
        if pair < 3:
            e = n3 * (n1 + 2 * n2)
            if exact:
                x = arith.multiply(x, -2 * np.pi * e / size)
            else:
                x = arith.multiply(x, [forward_twiddle(int(k), size) for k in e])

    return x, arith.overflow


def natural_order(bins):
    """Reorder position-order FFT output into bin order."""
    return bins[BITREV8]


def channel_bins(channel):
    return (16 * channel - 16 + np.arange(CHANNEL_BINS)) % FFT_POINTS


def channel_gains(weights, channel, page):
    weights = np.asarray(weights).reshape(PARTITIONS, WEIGHT_WORDS)
    partition = channel // CHANNELS_PER_PARTITION
    local = channel % CHANNELS_PER_PARTITION
    start = 128 * page + 32 * local
    return weights[partition, start:start + CHANNEL_BINS]


def weight_bins(spectrum, channel, gains, arith=None):
    """Return the channel's 32 weighted bins Y[j], j = 0 to 31, from a natural-order spectrum."""
    arith = arith or FixedPoint()
    return arith.weight(spectrum[channel_bins(channel)], gains), arith.overflow


def inverse_fft(frame, shift, arith=None):
    """Return y[0..31] in time order from the weighted bins Y[j] and the overflow flag."""
    arith = arith or FixedPoint()
    frame = arith.load(frame)
    assert len(frame) == CHANNEL_BINS
    position = np.arange(CHANNEL_BINS)
    z = frame[(BITREV5 + 16) % CHANNEL_BINS]
    exact = isinstance(arith, ExactFloat)

    for stage in range(1, 6):
        half = 1 << (stage - 1)
        shift_bit = (shift >> (stage - 1)) & 1
        top = position[position % (2 * half) < half]
        bottom = top + half
        i = top % half

        # Rotate the lower input
        lower = z[bottom]
        if stage == 2:
            rotate = i == 1
            lower[rotate] = arith.plus_j(lower[rotate])
        elif stage >= 3:
            if exact:
                lower = arith.multiply(lower, 2 * np.pi * i / (2 * half))
            else:
                lower = arith.multiply(lower, [inverse_twiddle(int(k), stage) for k in i])

        z[top], z[bottom] = arith.butterfly(z[top], lower, shift_bit)

    return z, arith.overflow


def block_count(sample_count):
    if sample_count < FFT_POINTS:
        return 0
    return (sample_count - FFT_POINTS) // BLOCK_STEP + 1


def process_block(block, weights, settings):
    """Return all 32 outputs of every channel, shape (16, 32, 2), and the flags {p3..p0, fft}."""
    forward = FixedPoint()
    bins, _ = forward_fft(block, settings.fft_shift, forward)
    spectrum = natural_order(bins)
    flags = int(forward.overflow)
    outputs = np.zeros((CHANNELS, CHANNEL_BINS, 2), dtype=np.int64)

    for channel in range(CHANNELS):
        partition = channel // CHANNELS_PER_PARTITION
        arith = FixedPoint()
        gains = channel_gains(weights, channel, settings.page[partition])
        frame, _ = weight_bins(spectrum, channel, gains, arith)
        outputs[channel], _ = inverse_fft(frame, settings.ifft_shift[partition], arith)
        if arith.overflow:
            flags |= 1 << (partition + 1)

    return outputs, flags


def block_transfers(outputs):
    """Split one block's outputs into the four streams' transfers."""
    streams = [[] for _ in range(PARTITIONS)]
    for channel in range(CHANNELS):
        stream = streams[channel // CHANNELS_PER_PARTITION]
        for m in range(FIRST_SENT, LAST_SENT + 1):
            stream.append(Transfer(channel, int(m == LAST_SENT), pack(outputs[channel, m])))
    return streams


def run(samples, weights, settings, block_flags=None):
    """Run a sample stream through the channelizer.

    settings holds one BlockSettings per block, or a single BlockSettings for
    all. Returns the four streams as lists of Transfer and the sticky flags
    {p3, p2, p1, p0, fft} in bits 4:0. When block_flags is a list, each block's
    own flags are appended to it.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    weights = np.asarray(weights, dtype=np.int64).reshape(PARTITIONS, WEIGHT_WORDS)
    streams = [[] for _ in range(PARTITIONS)]
    flags = 0

    for k in range(block_count(len(samples))):
        setting = settings if isinstance(settings, BlockSettings) else settings[k]
        block = samples[BLOCK_STEP * k:BLOCK_STEP * k + FFT_POINTS]
        outputs, flags_k = process_block(block, weights, setting)
        flags |= flags_k
        if block_flags is not None:
            block_flags.append(flags_k)
        for partition, transfers in enumerate(block_transfers(outputs)):
            streams[partition].extend(transfers)

    return streams, flags
