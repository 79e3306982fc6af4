#!/usr/bin/env python3
"""Channelizer test vector generator"""

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import channelizer_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# Blackman-Harris terms for the compact test kernel
BLACKMAN_HARRIS = (0.35875, 0.48829, 0.14128, 0.01168)


def sample_count(blocks):
    return model.BLOCK_STEP * blocks + model.FFT_POINTS - model.BLOCK_STEP


def noise(rng, count, rms):
    # Sum four uniform integers so that the stream is exact on every platform.
    half_range = int(round(rms * math.sqrt(3) / 2))
    terms = rng.randint(-half_range, half_range + 1, size=(4, count, 2))
    return terms.sum(axis=0).astype(np.int64)


def tones(count, components):
    samples = np.zeros((count, 2), dtype=np.int64)
    for n in range(count):
        re = 0.0
        im = 0.0
        for frequency_bin, amplitude, phase in components:
            angle = 2 * math.pi * frequency_bin * n / model.FFT_POINTS + phase
            re += amplitude * math.cos(angle)
            im += amplitude * math.sin(angle)
        samples[n] = (math.floor(re + 0.5), math.floor(im + 0.5))
    return samples


def random_weights(rng, low=-32768, high=32767):
    return rng.randint(low, high + 1, size=(model.PARTITIONS, model.WEIGHT_WORDS)).astype(np.int64)


def channel_weight_set(response):
    """Repeat one 32-bin response for all four channels of a page."""
    return np.tile(np.asarray(response, dtype=np.int64), model.CHANNELS_PER_PARTITION)


def flat_passband():
    # Roll off as cosine squared through 0.5 at the channel edge, so that neighbours add to one.
    response = []
    for j in range(model.CHANNEL_BINS):
        offset = abs(j - 16)
        if offset <= 4:
            gain = 1.0
        elif offset < 12:
            gain = math.cos(math.pi * (offset - 4) / 16) ** 2
        else:
            gain = 0.0
        response.append(math.floor(16384 * gain + 0.5))
    return response


def compact_kernel():
    # Taper with Blackman-Harris to keep the channel kernel within 32 input samples of its centre.
    response = []
    for j in range(model.CHANNEL_BINS):
        angle = 2 * math.pi * (j - 16) / model.CHANNEL_BINS
        gain = sum(a * math.cos(k * angle) for k, a in enumerate(BLACKMAN_HARRIS))
        response.append(math.floor(16384 * gain + 0.5))
    return response


def weights_with_page0(rng, response):
    weights = random_weights(rng)
    weights[:, :128] = channel_weight_set(response)
    return weights


def case_random():
    rng = np.random.RandomState(101)
    samples = noise(rng, sample_count(6), 4000)
    weights = random_weights(rng)
    return samples, weights, [model.BlockSettings()] * 6


def case_tone():
    components = [
        (16, 5000, 0.3),
        (80, 3000, 1.1),
        (208, 4000, 2.0),
        (40, 3500, 0.7),
        (168, 2500, 4.0),
        (248, 4000, 5.5),
    ]
    samples = tones(sample_count(6), components)
    weights = weights_with_page0(np.random.RandomState(102), flat_passband())
    return samples, weights, [model.BlockSettings()] * 6


def case_impulse():
    blocks = 65
    samples = np.zeros((sample_count(blocks), 2), dtype=np.int64)
    for k in range(64):
        samples[model.BLOCK_STEP * k + model.BLOCK_STEP + k] = (24000, -18000)
    weights = weights_with_page0(np.random.RandomState(103), compact_kernel())
    return samples, weights, [model.BlockSettings()] * blocks


def case_overflow():
    blocks = 4
    rng = np.random.RandomState(104)

    # Place a tone between bins 120 and 121, near the edge of channels 7 and 8
    samples = tones(sample_count(blocks), [(120.5, 30000, 0.0)])

    # Saturate partition 1 in weighting and partition 2 in its inverse FFT, and keep 0 and 3 clean
    weights = random_weights(rng, -8192, 8192)
    weights[1, :] = -32768
    weights[2, :] = 26214
    ifft_shift = (0x1F, 0x00, 0x00, 0x1F)
    settings = [model.BlockSettings(0xFF, ifft_shift) for _ in range(blocks)]
    settings[1] = model.BlockSettings(0x00, ifft_shift)
    return samples, weights, settings


def case_saturation():
    blocks = 2
    samples = np.zeros((sample_count(blocks), 2), dtype=np.int64)

    # Clip only the real part of stage 4 twiddle products in partition 1. An impulse at
    # sample 16 turns the phase by a quarter turn every four bins, so the weights on bins
    # with j mod 4 = 2 add up in one product of each channel, whose twiddle is at 45 degrees.
    samples[16] = (-20000, 0)

    # Saturate partitions 0 and 3 in their last inverse stage alone, with an impulse at y[12] of block 1
    samples[model.BLOCK_STEP + 96] = (20000, -15000)

    weights = np.full((model.PARTITIONS, model.WEIGHT_WORDS), 16384, dtype=np.int64)
    gathered = [32767 if j % 4 == 2 else 0 for j in range(model.CHANNEL_BINS)]
    weights[1, :128] = channel_weight_set(gathered)

    # Move partition 1 to its plain page for block 1, so that it clips nowhere else
    settings = [model.BlockSettings(0x00, (0x1F,) * 4),
                model.BlockSettings(0x00, (0x0F, 0x1F, 0x1F, 0x0F), (0, 1, 0, 0))]
    return samples, weights, settings


class ClipRecorder(model.FixedPoint):
    """Fixed-point arithmetic that names each kind of result that clipped."""

    def __init__(self):
        super().__init__()
        self.clips = set()

    def note(self, kind, value):
        outside = (value < model.SAMPLE_MIN) | (value > model.SAMPLE_MAX)
        for column, part in enumerate(("re", "im")):
            if np.any(outside[:, column]):
                self.clips.add(f"{kind} {part}")

    def butterfly(self, a, b, shift):
        self.note("sum", model.rnd(a + b, shift))
        self.note("difference", model.rnd(a - b, shift))
        return super().butterfly(a, b, shift)

    def multiply(self, value, twiddles):
        before = self.overflow
        self.overflow = False
        product = super().multiply(value, twiddles)
        if self.overflow:
            self.clips.add("product")
        self.overflow = self.overflow or before
        return product


def case_imaginary_clip():
    blocks = 2

    # A constant Q at 20000 clips the imaginary part of every first-stage sum of the
    # forward FFT and nothing else: the differences are 0, and the later stages halve
    samples = np.zeros((sample_count(blocks), 2), dtype=np.int64)
    samples[:, 1] = 20000
    weights = np.full((model.PARTITIONS, model.WEIGHT_WORDS), 16384, dtype=np.int64)
    settings = [model.BlockSettings(0xFE, (0x1F,) * 4)] * blocks

    # Refuse the case unless the forward FFT clips as described; the partitions'
    # flags stay clear, as the committed case's flags show (model/test_model.py)
    for k in range(blocks):
        block = samples[model.BLOCK_STEP * k:model.BLOCK_STEP * k + model.FFT_POINTS]
        forward = ClipRecorder()
        model.forward_fft(block, settings[k].fft_shift, forward)
        if forward.clips != {"sum im"}:
            raise SystemExit(f"imaginary_clip: block {k} clips {sorted(forward.clips)}, expected sum im alone")
    return samples, weights, settings


def case_settings():
    rng = np.random.RandomState(105)
    samples = noise(rng, sample_count(6), 3000)
    weights = random_weights(rng)
    before = model.BlockSettings()
    after = model.BlockSettings(0xFE, (0x01, 0x06, 0x11, 0x1F), (0, 1, 0, 1))
    return samples, weights, [before] * 3 + [after] * 3


def case_workload():
    rng = np.random.RandomState(106)
    samples = noise(rng, sample_count(24), 4000)
    weights = random_weights(rng)
    return samples, weights, [model.BlockSettings()] * 24


CASES = {
    "random": case_random,
    "tone": case_tone,
    "impulse": case_impulse,
    "overflow": case_overflow,
    "saturation": case_saturation,
    "settings": case_settings,
    "workload": case_workload,
    "imaginary_clip": case_imaginary_clip,
}


def settings_word(setting):
    fields = [setting.fft_shift, *setting.ifft_shift, *setting.page]
    word = 0
    for value in fields:
        word = (word << 8) | (value & 0xFF)
    return word


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, samples, weights, settings):
    block_flags = []
    streams, flags = model.run(samples, weights, settings, block_flags)
    blocks = model.block_count(len(samples))
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "samples.hex", [model.pack(s) for s in samples], 8)
    write_lines(folder / "weights.hex", [int(w) & 0xFFFF for w in weights.reshape(-1)], 4)
    write_lines(folder / "settings.hex", [settings_word(s) for s in settings[:blocks]], 18)
    for partition, transfers in enumerate(streams):
        words = [(t.tlast << 36) | (t.tid << 32) | t.tdata for t in transfers]
        write_lines(folder / f"expect_p{partition}.hex", words, 10)
    write_lines(folder / "counts.hex", [len(samples), blocks, len(streams[0]), flags], 8)
    return blocks, flags, block_flags


README = """\
Test vectors
============

The files in these folders are generated by model/gen_cases.py from the
reference model and must not be edited by hand. Run ``make cases`` to
regenerate them and to check that they match the committed copies.

Each folder holds one case. ``samples.hex`` has one input sample a line as
``{Q, I}`` (8 hex digits) in the order they are sent. ``weights.hex`` has 1024
lines of 4 hex digits, where line ``256 * p + i`` is ``WEIGHT[i]`` of partition
``p``. ``settings.hex`` has one line of 18 hex digits a block with the bytes
FFT shift, inverse FFT shift of partitions 0 to 3 and page of partitions 0 to 3,
from the most significant byte down. ``expect_p0.hex`` to ``expect_p3.hex``
hold the transfers of each stream in order as ``{tlast, tid, tdata}`` in 10 hex
digits (tlast in bit 36, tid in bits 35:32). ``counts.hex`` holds the number of
samples, of blocks and of transfers per stream, and the final overflow flags
(bit 0 the forward FFT, bit 1 + p partition p), one value a line.

Thirteen folders hold inputs for the project's own checks instead, written by
hand or by the scripts named below. ``ci_checks/`` has the constraint files
that the CI placement gate must refuse, and ``check_floorplan/`` the database
edits that the floorplan check must refuse. ``flat_timing/`` and
``current_density/`` hold the scripts that make a slow copy of the
partition's parasitics and scaled copies of the grid currents, and a
grid-current file in an unknown format, for ``make flat-timing-test`` and
``make current-density-test``. Each ``.json`` file in ``scan/`` names a
netlist change that ``make scan-shift-test`` applies to a copy of a level's
netlist and the error that ``scripts/scan_shift.py`` must then print, and
``reset_x_axi_bvalid.patch`` removes one reset from a copy of the RTL for
``make reset-x-test``. ``kit_sram_offgrid/make_cases.py`` writes the layouts
for ``make kit-sram-offgrid-test``, ``handover_note/make_cases.py`` a small
good set of sign-off reports, flat timing table and current-density logs and
a copy of it for each fault, for ``make handover-note-test``, and
``antenna_strict/make_cases.py`` small layouts of one unprotected gate in a
cell named as the partition, with a Metal1 wire drawn at the top or inside
it, for ``make antenna-strict-test``. ``view_transitions/make_cases.py``
writes small tables of partition input transitions and measurements above
and below them, for ``make view-transitions-test``, and
``reset_x_netlist/unreset_tvalid.py`` a copy of the partition's netlist
whose ``tvalid`` flop has no reset, for ``make reset-x-netlist-test``.
``handover_replay/make_cases.py`` writes copies of a handed SDC without the
budget of the worst setup path's port, and with a line that sources a file,
for ``make handover-replay-test``. ``drop_reset/unguarded_count.patch``
removes the guard of the digitizer's drop count from a copy of the RTL, for
``make drop-reset-test``, and each patch in ``port_faults/`` makes a
one-line fault in a copy of the RTL, for ``make port-tests-faults``.
``faults.txt`` names each of these patches with the test that must fail on
it and the text of that test's first error.
"""


def main():
    selected = sys.argv[1:] or list(CASES)
    for name in selected:
        samples, weights, settings = CASES[name]()
        blocks, flags, block_flags = write_case(CASES_DIR / name, samples, weights, settings)
        flagged = " ".join(f"{k}:{f:02x}" for k, f in enumerate(block_flags) if f)
        print(f"{name}: {len(samples)} samples, {blocks} blocks, flags {flags:02x} {flagged}".rstrip())
    (CASES_DIR / "README.rst").write_text(README)
    print(f"wrote {len(selected)} cases to {CASES_DIR.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
