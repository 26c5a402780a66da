#!/usr/bin/env python3

import argparse
import math
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dce_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
BENCH_SCENES = CASES.parent / "scenes"

# radar: carrier over sampling rate, so K = 2 f0 / fs = 100
F0_OVER_FS = 50.0
GEOMETRIC_SCALE = 2.0 * F0_OVER_FS

# range-compressed response: flat spectrum over 0.8 fs, tapered to +-48 bins
BANDWIDTH = 0.8
RESPONSE_HALF_WIDTH = 48

# levels in ADC units: a 0 dB scatterer peaks at a quarter of full scale
UNIT = 8192.0
NOISE_SIGMA = 8.0
CLUTTER_LEVEL = 10.0 ** (-45.0 / 20.0)
SEA_LEVEL = 10.0 ** (-12.0 / 20.0)
SEA_COHERENCE = 0.1

BLOCK_LENGTH = 16
PREAMBLE_BINS = 8
DET_THRESHOLD = 16
WEIGHT_SHIFT = 11
COHERENCE_MIN = 128

# true centroid in PRF, quadratic in x = range block coordinate from block 32
CENTROID_COEFFICIENTS = (-0.16396825, 0.06399206, 0.0005)


def response(offset):
    taper = np.where(np.abs(offset) < RESPONSE_HALF_WIDTH,
                     0.5 + 0.5 * np.cos(np.pi * offset / RESPONSE_HALF_WIDTH), 0.0)
    return np.sinc(BANDWIDTH * offset) * taper


def look_separation():
    """Distance between the power centroids of the two sub-looks, in units of fs."""
    offsets = np.arange(-RESPONSE_HALF_WIDTH, RESPONSE_HALF_WIDTH + 1)
    taps = response(offsets)
    frequency = np.arange(-2048, 2048) / 4096.0
    spectrum = np.abs(np.exp(-2j * np.pi * np.outer(frequency, offsets)) @ taps) ** 2
    halfband = np.array(model.HALFBAND) / 512.0
    tap_offsets = np.arange(-5, 6)

    def look_power(shift):
        h = np.exp(-2j * np.pi * np.outer(frequency - shift, tap_offsets)) @ halfband
        return spectrum * np.abs(h) ** 2

    upper = look_power(0.25)
    lower = look_power(-0.25)
    return (upper @ frequency) / upper.sum() - (lower @ frequency) / lower.sum()


# the register holds f0 / (look separation), the phase-to-centroid factor of this spectrum
LOOK_SEPARATION = look_separation()
AMBIGUITY_SCALE = round(4096.0 * F0_OVER_FS / LOOK_SEPARATION)


def block_coordinate(position):
    return (np.asarray(position) - 15.5) / 32.0 - 32.0


def quadratic_centroid(position):
    x = block_coordinate(position)
    c0, c1, c2 = CENTROID_COEFFICIENTS
    return c0 + c1 * x + c2 * x * x


@dataclass
class Field:
    """Point scatterers: range position in bins, complex amplitude, centroid in PRF, coherence."""

    positions: np.ndarray
    amplitudes: np.ndarray
    centroids: np.ndarray
    coherence: np.ndarray

    @staticmethod
    def join(*fields):
        return Field(*(np.concatenate([getattr(f, name) for f in fields])
                       for name in ("positions", "amplitudes", "centroids", "coherence")))


def bright_scatterers(rng, blocks, levels_db, jitter, centroid, coherence=None):
    blocks = np.asarray(blocks)
    positions = 32.0 * blocks + 15.5 + rng.uniform(-jitter, jitter, blocks.size)
    amplitudes = 10.0 ** (np.asarray(levels_db, float) / 20.0) * np.exp(
        2j * np.pi * rng.uniform(size=blocks.size))
    coherence = np.ones(blocks.size) if coherence is None else np.asarray(coherence, float)
    return Field(positions, amplitudes, centroid(positions), coherence)


def clutter(rng, bins, centroid):
    bins = np.asarray(bins, float)
    amplitudes = CLUTTER_LEVEL * (rng.normal(size=bins.size)
                                  + 1j * rng.normal(size=bins.size)) / math.sqrt(2.0)
    return Field(bins, amplitudes, centroid(bins), np.ones(bins.size))


class Echo:
    """Range-compressed pulses of a scatterer field seen by a moving radar.

    Each scatterer advances in phase by its centroid every pulse and walks in range by
    2 centroid / K bins a pulse, which is the range-frequency term (1 + f_r / f0) of its
    Doppler phase. Scatterers with coherence below one also change from pulse to pulse.
    """

    def __init__(self, field, seed, noise=NOISE_SIGMA):
        self.field = field
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.pulse = None
        self.state = field.amplitudes.copy()
        self.cache = {}

    def advance(self):
        rho = self.field.coherence
        fresh = (self.rng.normal(size=rho.size) + 1j * self.rng.normal(size=rho.size)) / math.sqrt(2.0)
        changing = rho < 1.0
        self.state[changing] = (rho[changing] * self.state[changing]
                                + np.sqrt(1.0 - rho[changing] ** 2)
                                * np.abs(self.field.amplitudes[changing]) * fresh[changing])

    def samples(self, n):
        if n in self.cache:
            return self.cache[n]
        if self.pulse is not None and n != self.pulse + 1:
            raise ValueError("pulses are generated in order")
        if self.pulse is not None:
            self.advance()
        self.pulse = n

        line = np.zeros(model.LINE_BINS, complex)
        if self.field.positions.size:
            nu = self.field.centroids
            positions = self.field.positions - 2.0 * nu * n / GEOMETRIC_SCALE
            offsets = np.arange(-RESPONSE_HALF_WIDTH, RESPONSE_HALF_WIDTH + 1)
            bins = np.floor(positions).astype(np.int64)[:, None] + offsets[None, :]
            values = (self.state * np.exp(2j * np.pi * nu * n))[:, None] * response(
                bins - positions[:, None])
            inside = (bins >= 0) & (bins < model.LINE_BINS)
            line += np.bincount(bins[inside], values[inside].real, model.LINE_BINS)
            line += 1j * np.bincount(bins[inside], values[inside].imag, model.LINE_BINS)

        noise = self.rng.normal(size=(2, model.LINE_BINS)) * self.noise
        real = np.clip(np.round(UNIT * line.real + noise[0]), -32768, 32767).astype(np.int64)
        imag = np.clip(np.round(UNIT * line.imag + noise[1]), -32768, 32767).astype(np.int64)
        words = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
        self.cache = {n: words}
        return words


class Stream:
    """Beats and events of one scene, built line by line."""

    def __init__(self, echo):
        self.echo = echo
        self.tlast = []
        self.data = []
        self.events = []
        self.pulse = -1
        self.segments = []

    @property
    def index(self):
        return len(self.data)

    def event(self, index, kind, offset=0, value=0):
        self.events.append((index, kind, offset, value))

    def configure(self, index, ambiguity_scale, weight_shift, coherence_min,
                  block_length=BLOCK_LENGTH, det_threshold=DET_THRESHOLD):
        self.event(index, model.APB_WRITE, model.BLOCK_LENGTH, block_length)
        self.event(index, model.APB_WRITE, model.AMBIGUITY_SCALE, ambiguity_scale)
        self.event(index, model.APB_WRITE, model.WEIGHT, weight_shift | coherence_min << 8)
        self.event(index, model.APB_WRITE, model.DET_THRESHOLD, det_threshold)
        self.event(index, model.APB_WRITE, model.CONTROL, 1)

    def line(self, first=0, count=model.LINE_BINS, tlast=True, events=(), same_pulse=False):
        """Send bins first to first + count - 1 of the next pulse; events are (bin, kind, offset, value)."""
        if not same_pulse:
            self.pulse += 1
        start = self.index
        words = self.echo.samples(self.pulse)[first:first + count]
        for bin_index, kind, offset, value in events:
            self.event(start + bin_index - first, kind, offset, value)
        self.segments.append((self.pulse, start, first, count))
        self.data.extend(int(w) for w in words)
        self.tlast.extend([0] * (count - 1) + [1 if tlast else 0])

    def preamble(self):
        self.pulse = -2
        self.line(first=model.LINE_BINS - PREAMBLE_BINS, count=PREAMBLE_BINS)

    def lines(self, count):
        for _ in range(count):
            self.line()

    def beats(self):
        return list(zip(self.tlast, self.data))


# scenes

@dataclass
class QuadraticScene:
    field: Field
    truth: np.ndarray


def quadratic_scene(seed):
    """Bright scatterers over clutter, some blocks weak and some covered by a decorrelating surface.

    truth holds the centroid of each block's bright scatterer (nan for a surface block).
    """
    rng = np.random.default_rng(seed)
    blocks = np.arange(model.RANGE_BLOCKS)
    levels = rng.uniform(-24.0, 2.0, blocks.size)
    special = rng.permutation(blocks)
    weak = special[:5]
    sea = np.sort(special[5:9])
    levels[weak] = -60.0
    stable = np.setdiff1d(blocks, sea)
    bright = bright_scatterers(rng, stable, levels[stable], 4.0, quadratic_centroid)
    background = clutter(rng, np.arange(model.LINE_BINS), quadratic_centroid)

    bins = (32 * sea[:, None] + np.arange(32)[None, :]).ravel().astype(float)
    amplitudes = SEA_LEVEL * (rng.normal(size=bins.size)
                              + 1j * rng.normal(size=bins.size)) / math.sqrt(2.0)
    surface = Field(bins, amplitudes, quadratic_centroid(bins), np.full(bins.size, SEA_COHERENCE))

    truth = np.full(model.RANGE_BLOCKS, np.nan)
    truth[stable] = bright.centroids
    return QuadraticScene(Field.join(bright, background, surface), truth)


def quadratic_field(seed):
    return quadratic_scene(seed).field


def ambiguity_centroid(position):
    return np.where(np.asarray(position) < 1024.0, 2.499, -2.499)


def ambiguity_field(seed):
    rng = np.random.default_rng(seed)
    blocks = np.arange(model.RANGE_BLOCKS)
    bright = bright_scatterers(rng, blocks, np.zeros(blocks.size), 4.0, ambiguity_centroid)
    background = clutter(rng, np.arange(model.LINE_BINS), ambiguity_centroid)
    return Field.join(bright, background)


TWO_BLOCKS = (10, 40)
TWO_BLOCKS_WEIGHT_SHIFT = 13


def two_blocks_field(seed):
    rng = np.random.default_rng(seed)
    bright = bright_scatterers(rng, TWO_BLOCKS, np.zeros(2), 0.0, quadratic_centroid)
    bins = np.concatenate([np.arange(32 * j, 32 * j + 32) for j in TWO_BLOCKS])
    return Field.join(bright, clutter(rng, bins, quadratic_centroid))


def empty_field():
    empty = np.zeros(0)
    return Field(empty, empty.astype(complex), empty, empty)


def build_quadratic():
    stream = Stream(Echo(quadratic_field(101), 201))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + 3 * BLOCK_LENGTH)
    return stream


def build_ambiguity():
    stream = Stream(Echo(ambiguity_field(102), 202))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + BLOCK_LENGTH)
    return stream


def build_zero():
    stream = Stream(Echo(empty_field(), 203, noise=0.0))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + BLOCK_LENGTH)
    return stream


def build_two_blocks():
    stream = Stream(Echo(two_blocks_field(104), 204))
    stream.configure(0, AMBIGUITY_SCALE, TWO_BLOCKS_WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + BLOCK_LENGTH)
    return stream


# short lines of the tlast_error scene: range blocks 0 to 62, and 0 to 30, complete
LAST_LINE_CUT = 2040
FIRST_LINE_CUT = 1000


def build_tlast_error():
    stream = Stream(Echo(quadratic_field(101), 205))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + BLOCK_LENGTH)

    # missing TLAST in block 1, then its last line cut short before range block 63
    stream.lines(5)
    stream.line(tlast=False)
    stream.line(count=300)
    stream.lines(1 + BLOCK_LENGTH - 1)
    stream.line(count=LAST_LINE_CUT)
    stream.lines(1 + BLOCK_LENGTH)

    # block 2 opens in the bank of frame 0 with a line that ends in range block 31
    stream.line(count=FIRST_LINE_CUT)
    stream.lines(1 + BLOCK_LENGTH)
    return stream


def build_config_change():
    stream = Stream(Echo(quadratic_field(101), 206))
    stream.configure(0, AMBIGUITY_SCALE // 2, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + 7)
    stream.line(events=[
        (1000, model.APB_WRITE, model.BLOCK_LENGTH, 2 * BLOCK_LENGTH),
        (1000, model.APB_WRITE, model.AMBIGUITY_SCALE, AMBIGUITY_SCALE),
        (1000, model.APB_WRITE, model.WEIGHT, 17 | 250 << 8),
    ])
    stream.lines(8 + 15)
    stream.line(events=[
        (1000, model.APB_WRITE, model.AMBIGUITY_SCALE, AMBIGUITY_SCALE // 2),
        (1000, model.APB_WRITE, model.WEIGHT, WEIGHT_SHIFT | COHERENCE_MIN << 8),
        (1000, model.APB_WRITE, model.DET_THRESHOLD, 0xFFFFFFFF),
    ])
    stream.lines(16)
    return stream


def build_core_reset():
    stream = Stream(Echo(quadratic_field(101), 207))
    stream.configure(0, AMBIGUITY_SCALE // 2, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + 2)
    stream.line(events=[(600, model.APB_WRITE, model.AMBIGUITY_SCALE, AMBIGUITY_SCALE)])
    stream.lines(1)
    stream.line(events=[(700, model.CORE_RESET, 0, 0)])
    stream.lines(1 + 2)
    stream.line(events=[
        (400, model.APB_WRITE, model.WEIGHT, (WEIGHT_SHIFT + 2) | 90 << 8),
        (900, model.APB_WRITE, model.WEIGHT, (WEIGHT_SHIFT - 1) | COHERENCE_MIN << 8),
    ])
    stream.lines(1)
    stream.line(events=[(1500, model.CORE_RESET, 0, 0)])
    stream.lines(1 + BLOCK_LENGTH)
    return stream


# pclk cycles from a configuration write to the APB reset that follows it
RESET_AFTER_WRITE = 2


def build_apb_reset():
    stream = Stream(Echo(quadratic_field(101), 208))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + 4)
    stream.line(count=600)
    stream.lines(1 + 2)

    # the reset falls while the write's configuration transfer is under way
    start = stream.index
    stream.event(start + 700, model.APB_WRITE, model.BLOCK_LENGTH, 2 * BLOCK_LENGTH)
    stream.event(start + 700, model.APB_RESET, 0, RESET_AFTER_WRITE)
    stream.configure(start + 1300, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.line()
    stream.lines(1 + BLOCK_LENGTH)
    return stream


# acceptance of the held frame's last beat, in cycles from the boundary, around the end of each test block
RELEASE_OFFSETS = (-2, -1, 0, 1, 2)


def build_overrun_boundary(offsets=RELEASE_OFFSETS):
    """The zero scene's block, then one block for each release offset and one more after each overrun.

    Each frame waits with its last beat on m_axis until a test block's last beat has been accepted, and
    that beat is then accepted BLOCK_END_CYCLES plus the offset cycles later. STATUS is read 1,000 beats
    into the next line.
    """
    stream = Stream(Echo(empty_field(), 203, noise=0.0))
    stream.configure(0, AMBIGUITY_SCALE, WEIGHT_SHIFT, COHERENCE_MIN)
    stream.preamble()
    stream.lines(1 + BLOCK_LENGTH)

    stream.echo = Echo(quadratic_field(101), 209)
    check = [(1000, model.STATUS_CHECK, model.STATUS, 0)]
    started = 0
    for number, offset in enumerate(offsets):
        stream.lines(BLOCK_LENGTH - started)
        stream.event(stream.index - 1, model.FRAME_RELEASE, 0, model.BLOCK_END_CYCLES + offset)

        # the line that carries the check opens the next block
        stream.line(events=check)
        started = 1
        if offset > 0 and number < len(offsets) - 1:
            stream.lines(BLOCK_LENGTH - 1)
            started = 0
    return stream


# the centroid_limit scene: every block about -11.25 PRF, far beyond the ambiguity range at the largest scale
SATURATION_CENTROID = -11.25
SATURATION_SCALE = 0xFFFFFF
SATURATION_WEIGHT_SHIFT = 18
SATURATION_ENABLE_BIN = 1000


def saturation_field(seed):
    """A scatterer in every bin, with samples of 1,800 to 6,000 ADC units rms, one level a block."""
    rng = np.random.default_rng(seed)
    rms = np.repeat(rng.uniform(1800.0, 6000.0, model.RANGE_BLOCKS), model.BLOCK_BINS)
    offsets = np.arange(-RESPONSE_HALF_WIDTH, RESPONSE_HALF_WIDTH + 1)
    level = rms / UNIT / math.sqrt(np.sum(response(offsets) ** 2))
    positions = np.arange(model.LINE_BINS) + rng.uniform(-0.5, 0.5, model.LINE_BINS)
    amplitudes = level * (rng.normal(size=positions.size)
                          + 1j * rng.normal(size=positions.size)) / math.sqrt(2.0)
    return Field(positions, amplitudes, np.full(positions.size, SATURATION_CENTROID), np.ones(positions.size))


def build_centroid_limit():
    stream = Stream(Echo(saturation_field(110), 210))
    stream.event(0, model.APB_WRITE, model.BLOCK_LENGTH, BLOCK_LENGTH)
    stream.event(0, model.APB_WRITE, model.AMBIGUITY_SCALE, SATURATION_SCALE)
    stream.event(0, model.APB_WRITE, model.WEIGHT, SATURATION_WEIGHT_SHIFT)
    stream.event(0, model.APB_WRITE, model.DET_THRESHOLD, 0)

    # ENABLE rises in the first line, which is discarded
    stream.line(events=[(SATURATION_ENABLE_BIN, model.APB_WRITE, model.CONTROL, 1)])
    stream.lines(2 + BLOCK_LENGTH)
    return stream


# the line_edges scene: a scatterer half a bin inside each end of the line, and the largest AMBIGUITY_SCALE,
# at which AMBIGUITY steps by one for 16 LSB of the sub-look angle difference
EDGE_POSITIONS = (0.5, 2046.5)
EDGE_SCALE = 0xFFFFFF
EDGE_ENABLE_BIN = 1000


def edge_field(seed):
    """Bright scatterers in blocks 1 to 62 over clutter, and a 0 dB scatterer at each end of the line."""
    rng = np.random.default_rng(seed)
    blocks = np.arange(1, model.RANGE_BLOCKS - 1)
    inner = bright_scatterers(rng, blocks, rng.uniform(-24.0, 2.0, blocks.size), 4.0, quadratic_centroid)
    positions = np.array(EDGE_POSITIONS)
    amplitudes = np.exp(2j * np.pi * rng.uniform(size=positions.size))
    edges = Field(positions, amplitudes, quadratic_centroid(positions), np.ones(positions.size))
    return Field.join(inner, edges, clutter(rng, np.arange(model.LINE_BINS), quadratic_centroid))


def build_line_edges():
    stream = Stream(Echo(edge_field(111), 211))
    stream.event(0, model.APB_WRITE, model.BLOCK_LENGTH, BLOCK_LENGTH)
    stream.event(0, model.APB_WRITE, model.AMBIGUITY_SCALE, EDGE_SCALE)
    stream.event(0, model.APB_WRITE, model.WEIGHT, WEIGHT_SHIFT | COHERENCE_MIN << 8)
    stream.event(0, model.APB_WRITE, model.DET_THRESHOLD, DET_THRESHOLD)

    # ENABLE rises in the first line, which is discarded
    stream.line(events=[(EDGE_ENABLE_BIN, model.APB_WRITE, model.CONTROL, 1)])
    stream.lines(2 + BLOCK_LENGTH)
    return stream


SCENES = {
    "quadratic": build_quadratic,
    "ambiguity": build_ambiguity,
    "zero": build_zero,
    "two_blocks": build_two_blocks,
    "tlast_error": build_tlast_error,
    "config_change": build_config_change,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "overrun_boundary": build_overrun_boundary,
}

# scenes written to tests/scenes, which have no preamble
LATER_SCENES = {
    "centroid_limit": build_centroid_limit,
    "line_edges": build_line_edges,
}

ALL_SCENES = {**SCENES, **LATER_SCENES}


def scene_directory(name, root=None):
    if root is None:
        root = BENCH_SCENES if name in LATER_SCENES else CASES
    return root / name


def write_case(name, stream, directory):
    beats = stream.beats()
    events = sorted(stream.events, key=lambda e: e[0])
    result = model.run(beats, events)
    checks = iter(result.checks)
    events = [(index, kind, offset, next(checks) if kind == model.STATUS_CHECK else value)
              for index, kind, offset, value in events]
    directory.mkdir(parents=True, exist_ok=True)
    model.write_input_hex(directory / "input.hex", beats)
    model.write_events_hex(directory / "events.hex", events)
    model.write_expected_hex(directory / "expected.hex", result.beats)
    model.write_summary_hex(directory / "summary.hex", [
        len(beats), len(events), len(result.frames), result.status, model.STATUS_MASK])
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the scenes of tests/cases and tests/scenes with the reference model.")
    parser.add_argument("scenes", nargs="*", help="scenes to generate (all when none is named)")
    parser.add_argument("--output", type=pathlib.Path, default=None,
                        help="folder for the scenes instead of tests/cases and tests/scenes")
    args = parser.parse_args(argv)
    names = args.scenes or list(ALL_SCENES)
    unknown = [name for name in names if name not in ALL_SCENES]
    if unknown:
        parser.error(f"unknown scene {', '.join(unknown)} (scenes: {', '.join(ALL_SCENES)})")

    print(f"OPERAND_WIDTH {model.OPERAND_WIDTH}, AMBIGUITY_SCALE {AMBIGUITY_SCALE} "
          f"({AMBIGUITY_SCALE / 4096:.3f}), look separation {LOOK_SEPARATION:.4f} fs")
    for name in names:
        result = write_case(name, ALL_SCENES[name](), scene_directory(name, args.output))
        weighted = [frame.weighted_blocks for frame in result.frames]
        valid = [int(frame.fit.valid) for frame in result.frames]
        print(f"{name:14s} frames {len(result.frames)}  status {result.status:08x}  "
              f"weighted {weighted}  fit valid {valid}")


if __name__ == "__main__":
    main()
