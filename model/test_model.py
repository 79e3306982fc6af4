"""Channelizer model tests"""

import pathlib

import numpy as np
import pytest

import channelizer_model as model
import gen_cases

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Allow 12 LSB of rounding noise, because the fixed-point path differs from float by up to
# about 8 LSB at 4,000 rms input.
ROUNDING_LSB = 12

DEFAULT = model.BlockSettings()


def as_complex(values):
    values = np.asarray(values)
    return values[..., 0] + 1j * values[..., 1]


def compact_weights():
    page = gen_cases.channel_weight_set(gen_cases.compact_kernel())
    return np.tile(page, (model.PARTITIONS, 2))


def channel_kernel(gains):
    """Return the channel kernel G(tau) over one period, tau = -127 to 128."""
    tau = np.arange(-127, 129)
    offset = np.arange(-16, 16)
    g = np.asarray(gains, dtype=float) / 16384
    return tau, (g[None, :] * np.exp(2j * np.pi * np.outer(tau, offset) / 256)).sum(axis=1)


def linear_filter(samples, gains, channel, times):
    """Filter the whole stream directly, with no blocks, at the given input times."""
    x = as_complex(samples)
    n = np.arange(len(x))
    mixed = x * np.exp(-2j * np.pi * ((channel * n) % 16) / 16)
    tau, kernel = channel_kernel(gains)
    result = []
    for time in times:
        index = time - tau
        inside = (index >= 0) & (index < len(x))
        result.append((mixed[index[inside]] * kernel[inside]).sum() / 256)
    return np.array(result)


def sent_series(samples, weights, blocks, first_sent=model.FIRST_SENT):
    """Return {channel: (times, values)} of the samples sent for the given blocks."""
    series = {c: ([], []) for c in range(model.CHANNELS)}
    for k in blocks:
        block = samples[model.BLOCK_STEP * k:model.BLOCK_STEP * k + model.FFT_POINTS]
        outputs, _ = model.process_block(block, weights, DEFAULT)
        for c in range(model.CHANNELS):
            for m in range(first_sent, first_sent + 24):
                series[c][0].append(model.BLOCK_STEP * k + 8 * m)
                series[c][1].append(complex(outputs[c, m, 0], outputs[c, m, 1]))
    return {c: (np.array(t), np.array(v)) for c, (t, v) in series.items()}


# Arithmetic primitives

def test_rounding_and_twiddle_quantization():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 2) == -1
    assert model.rnd(7, 0) == 7
    assert model.q(1.0) == 32767
    assert model.q(-1.0) == -32768
    assert model.q(0.5) == 16384
    assert model.forward_twiddle(0, 256) == (32767, 0)
    assert model.forward_twiddle(64, 256) == (0, -32768)
    assert model.inverse_twiddle(2, 3) == (0, 32767)


def test_word_packing():
    assert model.pack((-1, -32768)) == 0x8000FFFF
    assert model.pack((0x1234, 0x5678)) == 0x56781234
    assert model.unpack(0x8000FFFF) == (-1, -32768)


# FFT definitions against numpy

@pytest.mark.parametrize("seed", range(4))
def test_forward_definition_matches_numpy(seed):
    rng = np.random.default_rng(seed)
    x = rng.normal(size=256) + 1j * rng.normal(size=256)
    bins, _ = model.forward_fft(x, 0, model.ExactFloat())
    expected = np.fft.fft(x)[model.BITREV8]
    assert np.max(np.abs(bins - expected)) < 1e-9


@pytest.mark.parametrize("seed", range(4))
def test_inverse_definition_matches_numpy(seed):
    rng = np.random.default_rng(seed)
    frame = rng.normal(size=32) + 1j * rng.normal(size=32)
    y, _ = model.inverse_fft(frame, 0, model.ExactFloat())
    centred = frame[(np.arange(32) + 16) % 32]
    assert np.max(np.abs(y - 32 * np.fft.ifft(centred))) < 1e-9


@pytest.mark.parametrize("seed", range(4))
def test_fixed_forward_fft_close_to_numpy(seed):
    rng = np.random.RandomState(seed)
    block = gen_cases.noise(rng, 256, 4000)
    bins, overflow = model.forward_fft(block, 0xFF)
    expected = np.fft.fft(as_complex(block))[model.BITREV8] / 256
    error = as_complex(bins) - expected
    assert not overflow
    assert np.max(np.abs(error.real)) <= 3
    assert np.max(np.abs(error.imag)) <= 3


@pytest.mark.parametrize("seed", range(4))
def test_fixed_inverse_fft_close_to_numpy(seed):
    rng = np.random.RandomState(seed)
    frame = gen_cases.noise(rng, 32, 4000)
    y, overflow = model.inverse_fft(frame, 0x1F)
    centred = as_complex(frame)[(np.arange(32) + 16) % 32]
    error = as_complex(y) - np.fft.ifft(centred)
    assert not overflow
    assert np.max(np.abs(error.real)) <= 3
    assert np.max(np.abs(error.imag)) <= 3


@pytest.mark.parametrize("stage", range(1, 9))
def test_each_forward_shift_bit_halves(stage):
    rng = np.random.RandomState(stage)
    block = gen_cases.noise(rng, 256, 100)
    full, overflow = model.forward_fft(block, 0)
    halved, _ = model.forward_fft(block, 1 << (stage - 1))
    peak = np.max(np.abs(as_complex(full)))

    # Allow for the bias of half-up rounding, which an early shift carries into the DC bin.
    assert not overflow
    assert np.max(np.abs(as_complex(halved) - as_complex(full) / 2)) <= 0.02 * peak


# Saturation

def test_forward_saturation_sets_flag_and_clips():
    for level, clipped in ((20000, 32767), (-20000, -32768)):
        block = np.zeros((256, 2), dtype=np.int64)
        block[:, 0] = level
        bins, overflow = model.forward_fft(block, 0x00)
        assert overflow
        assert tuple(bins[0]) == (clipped, 0)
        assert not np.any(bins[1:])

    # Expect a slight loss from the three multiplies by 32767
    bins, overflow = model.forward_fft(block, 0xFF)
    assert not overflow
    assert abs(bins[0, 0] + 20000) <= 4


def test_weighting_saturation_sets_flag_and_clips():
    spectrum = np.zeros((256, 2), dtype=np.int64)
    spectrum[16] = (30000, -30000)
    frame, overflow = model.weight_bins(spectrum, 1, np.full(32, -32768))
    assert overflow
    assert tuple(frame[16]) == (-32768, 32767)

    frame, overflow = model.weight_bins(spectrum, 1, np.full(32, 16384))
    assert not overflow
    assert tuple(frame[16]) == (30000, -30000)


def test_inverse_saturation_sets_flag_and_clips():
    frame = np.zeros((32, 2), dtype=np.int64)
    frame[:, 0] = 2000
    y, overflow = model.inverse_fft(frame, 0x00)
    assert overflow
    assert tuple(y[0]) == (32767, 0)

    y, overflow = model.inverse_fft(frame, 0x1F)
    assert not overflow
    assert abs(y[0, 0] - 2000) <= 1


def test_flags_are_sticky_per_level():
    samples, weights, settings = gen_cases.case_overflow()
    block_flags = []
    _, flags = model.run(samples, weights, settings, block_flags)
    assert flags == 0b01101
    assert [f & 1 for f in block_flags] == [0, 1, 0, 0]


class StepProbe(model.FixedPoint):
    """Record which step of a channel's chain saturates, optionally wrapping stage 4's low real parts."""

    def __init__(self, wrap_stage4_low=False):
        super().__init__()
        self.wrap_stage4_low = wrap_stage4_low
        self.butterflies = 0
        self.multiplies = 0
        self.step = "weight"
        self.steps = set()

    def sat(self, value):
        clipped = np.clip(value, model.SAMPLE_MIN, model.SAMPLE_MAX)
        if np.any(clipped != value):
            self.overflow = True
            self.steps.add(self.step)
        return clipped

    def weight(self, value, gains):
        self.step = "weight"
        return super().weight(value, gains)

    def butterfly(self, a, b, shift):
        self.butterflies += 1
        self.step = f"butterfly {self.butterflies}"
        return super().butterfly(a, b, shift)

    def multiply(self, value, twiddles):
        # The inverse FFT multiplies in stages 3 to 5, in that order
        self.multiplies += 1
        stage = self.multiplies + 2
        w = np.array(twiddles, dtype=np.int64).reshape(-1, 2)
        real = model.rnd(value[:, 0] * w[:, 0] - value[:, 1] * w[:, 1], 15)
        imag = model.rnd(value[:, 0] * w[:, 1] + value[:, 1] * w[:, 0], 15)
        low = real < model.SAMPLE_MIN
        clips = {"real below": low, "real above": real > model.SAMPLE_MAX,
                 "imaginary": (imag < model.SAMPLE_MIN) | (imag > model.SAMPLE_MAX)}
        for name, clipped in clips.items():
            if np.any(clipped):
                self.overflow = True
                self.steps.add(f"multiply {stage} {name}")
        if self.wrap_stage4_low and stage == 4:
            real = np.where(low, (real + 32768) % 65536 - 32768, real)
        real = np.clip(real, model.SAMPLE_MIN, model.SAMPLE_MAX)
        imag = np.clip(imag, model.SAMPLE_MIN, model.SAMPLE_MAX)
        return np.stack([real, imag], axis=1)


def probe_case(samples, weights, settings, wrap_stage4_low=False):
    """Return the saturated steps of each partition and every block's 16 x 32 outputs."""
    steps = {p: set() for p in range(model.PARTITIONS)}
    outputs = []
    for k, setting in enumerate(settings[:model.block_count(len(samples))]):
        block = samples[model.BLOCK_STEP * k:model.BLOCK_STEP * k + model.FFT_POINTS]
        bins, overflow = model.forward_fft(block, setting.fft_shift)
        assert not overflow
        spectrum = model.natural_order(bins)
        block_outputs = np.zeros((model.CHANNELS, model.CHANNEL_BINS, 2), dtype=np.int64)
        for channel in range(model.CHANNELS):
            partition = channel // model.CHANNELS_PER_PARTITION
            probe = StepProbe(wrap_stage4_low)
            gains = model.channel_gains(weights, channel, setting.page[partition])
            frame, _ = model.weight_bins(spectrum, channel, gains, probe)
            block_outputs[channel], _ = model.inverse_fft(frame, setting.ifft_shift[partition], probe)
            steps[partition] |= probe.steps
        outputs.append(block_outputs)
    return steps, np.array(outputs)


def test_saturation_case_flags_one_step_per_partition():
    steps, _ = probe_case(*gen_cases.case_saturation())
    print({p: sorted(s) for p, s in steps.items()})
    assert steps[0] == {"butterfly 5"}
    assert steps[3] == {"butterfly 5"}
    assert steps[1] == {"multiply 4 real below"}
    assert steps[2] == set()


def test_saturation_case_sends_clipped_stage4_products():
    samples, weights, settings = gen_cases.case_saturation()
    _, clipped = probe_case(samples, weights, settings)
    _, wrapped = probe_case(samples, weights, settings, wrap_stage4_low=True)
    sent = slice(model.FIRST_SENT, model.LAST_SENT + 1)
    changed = np.any(clipped[:, :, sent] != wrapped[:, :, sent], axis=3)
    print(f"sent samples that depend on the stage 4 clip: {int(changed.sum())}")
    assert changed[:, 4:8].sum() > 0
    assert changed[:, :4].sum() == 0 and changed[:, 8:].sum() == 0


# Bin map, pages and streams

def test_channel_takes_its_32_bins():
    spectrum = np.zeros((256, 2), dtype=np.int64)
    spectrum[:, 0] = np.arange(256)
    frame, _ = model.weight_bins(spectrum, 0, np.full(32, 16384))
    assert list(frame[:, 0]) == list(range(240, 256)) + list(range(16))
    frame, _ = model.weight_bins(spectrum, 9, np.full(32, 16384))
    assert frame[16, 0] == 144


def test_page_and_partition_select_weights():
    rng = np.random.RandomState(7)
    samples = gen_cases.noise(rng, gen_cases.sample_count(1), 4000)
    weights = np.zeros((4, 256), dtype=np.int64)
    weights[:, 128:] = 16384
    streams, _ = model.run(samples, weights, model.BlockSettings(page=(0, 1, 0, 1)))
    sent = [any(t.tdata for t in stream) for stream in streams]
    assert sent == [False, True, False, True]


def test_stream_order_and_framing():
    rng = np.random.RandomState(8)
    samples = gen_cases.noise(rng, gen_cases.sample_count(2), 4000)
    weights = gen_cases.random_weights(rng)
    streams, _ = model.run(samples, weights, DEFAULT)
    outputs, _ = model.process_block(samples[192:448], weights, DEFAULT)

    for partition, stream in enumerate(streams):
        assert len(stream) == 2 * 96
        channels = [4 * partition + c for c in range(4) for _ in range(24)]
        assert [t.tid for t in stream] == channels * 2
        assert [t.tlast for t in stream] == ([0] * 23 + [1]) * 8
        second = stream[96:]
        expected = [model.pack(outputs[c, m]) for c in channels[::24] for m in range(4, 28)]
        assert [t.tdata for t in second] == expected


# Overlap-save against direct linear filtering

def test_sent_outputs_match_linear_filter():
    rng = np.random.RandomState(5)
    samples = gen_cases.noise(rng, gen_cases.sample_count(5), 4000)
    gains = gen_cases.compact_kernel()
    series = sent_series(samples, compact_weights(), range(1, 4))

    for channel, (times, values) in series.items():
        reference = linear_filter(samples, gains, channel, times)
        error = np.max(np.abs(values - reference))
        print(f"channel {channel:2d}: max error {error:.1f} LSB, rms {np.sqrt(np.mean(np.abs(reference) ** 2)):.0f}")
        assert error <= ROUNDING_LSB

    # Check that consecutive blocks join without a gap or overlap
    times = series[0][0]
    assert list(np.diff(times)) == [8] * (len(times) - 1)


def test_dropped_outputs_carry_the_echo():
    gains = gen_cases.compact_kernel()
    weights = compact_weights()

    # Place an impulse at sample 8 of block 2, where the circular wrap shows it again in y[28..31].
    samples = np.zeros((gen_cases.sample_count(4), 2), dtype=np.int64)
    samples[2 * 192 + 8] = (24000, -18000)
    outputs, _ = model.process_block(samples[384:640], weights, DEFAULT)

    for channel in range(model.CHANNELS):
        y = as_complex(outputs[channel])
        reference = linear_filter(samples, gains, channel, 384 + 8 * np.arange(32))
        error = np.abs(y - reference)
        print(f"channel {channel:2d}: sent error {error[4:28].max():.1f}, "
              f"echo in y[28..31] {error[28:].max():.0f}, peak {np.abs(reference).max():.0f}")
        assert error[4:28].max() <= ROUNDING_LSB
        assert error[28:].max() > 20 * ROUNDING_LSB


@pytest.mark.parametrize("first_sent, appears_once", [(model.FIRST_SENT, True), (8, False)],
                         ids=["keep_4_to_27", "keep_8_to_31"])
def test_impulse_in_last_64_samples_appears_once(first_sent, appears_once):
    weights = compact_weights()
    _, kernel = channel_kernel(gen_cases.compact_kernel())
    failures = []

    # Place the impulse at sample 192 + i of block 1, which is sample i of block 2
    for i in range(64):
        samples = np.zeros((gen_cases.sample_count(4), 2), dtype=np.int64)
        impulse_time = 384 + i
        samples[impulse_time] = (24000, -18000)
        series = sent_series(samples, weights, (1, 2), first_sent)

        for channel in (0, 5, 11):
            times, values = series[channel]
            mixed = complex(24000, -18000) * np.exp(-2j * np.pi * ((channel * impulse_time) % 16) / 16)
            offset = times - impulse_time
            inside = np.abs(offset) <= 127
            reference = np.zeros(len(times), dtype=complex)
            reference[inside] = mixed * kernel[offset[inside] + 127] / 256
            energy = np.sum(np.abs(values) ** 2) / np.sum(np.abs(reference) ** 2)
            error = np.max(np.abs(values - reference))
            if error > ROUNDING_LSB or abs(energy - 1) > 0.02:
                failures.append((i, channel, round(error, 1), round(energy, 3)))

    print(f"first sent y[{first_sent}]: {len(failures)} of 192 impulse responses wrong")
    if appears_once:
        assert failures == []
    else:
        assert len(failures) > 0


# Committed vectors

def read_hex(path):
    lines = path.read_text().split()
    return [int(line, 16) for line in lines], {len(line) for line in lines}


def signed16(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values & 0x8000, values - 0x10000, values)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_case_matches_model(name):
    folder = CASES_DIR / name
    assert folder.is_dir(), f"{folder} missing, run make cases"

    words, widths = read_hex(folder / "samples.hex")
    assert widths == {8}
    samples = np.stack([signed16([w & 0xFFFF for w in words]), signed16([w >> 16 for w in words])], axis=1)

    words, widths = read_hex(folder / "weights.hex")
    assert widths == {4} and len(words) == 1024
    weights = signed16(words).reshape(4, 256)

    words, widths = read_hex(folder / "settings.hex")
    assert widths == {18}
    settings = []
    for word in words:
        fields = [(word >> (8 * (8 - n))) & 0xFF for n in range(9)]
        settings.append(model.BlockSettings(fields[0], tuple(fields[1:5]), tuple(fields[5:9])))

    counts, widths = read_hex(folder / "counts.hex")
    assert widths == {8}
    streams, flags = model.run(samples, weights, settings)
    blocks = model.block_count(len(samples))
    assert counts == [len(samples), blocks, 96 * blocks, flags]
    assert len(settings) == blocks

    for partition, stream in enumerate(streams):
        words, widths = read_hex(folder / f"expect_p{partition}.hex")
        assert widths == {10}
        assert words == [(t.tlast << 36) | (t.tid << 32) | t.tdata for t in stream]

    expected_flags = {"overflow": 0b01101, "saturation": 0b10110, "imaginary_clip": 0b00001}.get(name, 0)
    print(f"{name}: {len(samples)} samples, {blocks} blocks, flags {flags:05b}")
    assert flags == expected_flags


def test_impulse_case_meets_overlap_save():
    samples, weights, settings = gen_cases.case_impulse()
    streams, flags = model.run(samples, weights, settings)
    gains = gen_cases.compact_kernel()
    assert flags == 0

    for partition, stream in enumerate(streams):
        values = np.array([model.unpack(t.tdata) for t in stream])
        assert np.max(np.abs(values)) < 32767
        for local in range(4):
            channel = 4 * partition + local
            mine = values[[t.tid == channel for t in stream]]
            times = 32 + 8 * np.arange(len(mine))
            reference = linear_filter(samples, gains, channel, times)
            assert np.max(np.abs(as_complex(mine) - reference)) <= ROUNDING_LSB
            assert np.max(np.abs(reference)) > 500


def clipped_terms(block, shift):
    arith = gen_cases.ClipRecorder()
    model.forward_fft(block, shift, arith)
    return arith.clips


def test_clip_recorder_names_the_clipped_term():
    # A constant Q clips first-stage sums, a step in I first-stage differences, each in one part
    block = np.zeros((model.FFT_POINTS, 2), dtype=np.int64)
    block[:, 1] = 20000
    assert clipped_terms(block, 0xFE) == {"sum im"}
    block[:, 1] = 10000
    assert clipped_terms(block, 0xFE) == set()

    block = np.zeros((model.FFT_POINTS, 2), dtype=np.int64)
    block[:128, 0] = 20000
    block[128:, 0] = -20000
    assert clipped_terms(block, 0xFE) == {"difference re"}


def test_imaginary_clip_case_is_refused_unless_it_clips_as_described(monkeypatch):
    samples, _, _ = gen_cases.case_imaginary_clip()
    assert np.all(samples[:, 1] == 20000) and np.all(samples[:, 0] == 0)

    # With the sums' clips no longer named, the generator must refuse to write the case
    monkeypatch.setattr(gen_cases.ClipRecorder, "butterfly", model.FixedPoint.butterfly)
    with pytest.raises(SystemExit, match="expected sum im alone"):
        gen_cases.case_imaginary_clip()
