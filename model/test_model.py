import functools
import math

import numpy as np
import pytest

import dce_model as model
import scenes

PREAMBLE = scenes.PREAMBLE_BINS


@functools.lru_cache(maxsize=None)
def built(name):
    stream = scenes.ALL_SCENES[name]()
    return stream, model.run(stream.beats(), sorted(stream.events, key=lambda e: e[0]))


def prf(value):
    return value / 65536.0


def configuration(ambiguity_scale, weight, block_length=scenes.BLOCK_LENGTH,
                  det_threshold=scenes.DET_THRESHOLD):
    return [
        (0, model.APB_WRITE, model.BLOCK_LENGTH, block_length),
        (0, model.APB_WRITE, model.AMBIGUITY_SCALE, ambiguity_scale),
        (0, model.APB_WRITE, model.WEIGHT, weight),
        (0, model.APB_WRITE, model.DET_THRESHOLD, det_threshold),
        (0, model.APB_WRITE, model.CONTROL, 1),
    ]


def clean_run(stream, pulses, events):
    """The same pulses sent as one plain stream: preamble, first line, accumulated lines."""
    beats = stream.beats()
    lines = {pulse: (start, count) for pulse, start, first, count in stream.segments
             if first == 0 and count == model.LINE_BINS}
    plain = beats[:PREAMBLE]
    for pulse in pulses:
        start, count = lines[pulse]
        plain += [(1 if k == count - 1 else 0, beats[start + k][1]) for k in range(count)]
    return model.run(plain, events)


BASE_WEIGHT = scenes.WEIGHT_SHIFT | scenes.COHERENCE_MIN << 8


# committed vectors

@pytest.mark.parametrize("name", list(scenes.ALL_SCENES))
def test_committed_vectors_match_model(name):
    directory = scenes.scene_directory(name)
    beats = model.read_input_hex(directory / "input.hex")
    events = model.read_events_hex(directory / "events.hex")
    expected = model.read_expected_hex(directory / "expected.hex")
    summary = model.read_summary_hex(directory / "summary.hex")

    for file_name, digits in (("input.hex", 9), ("events.hex", 24), ("expected.hex", 16),
                              ("summary.hex", 8)):
        lengths = {len(line) for line in (directory / file_name).read_text().splitlines()}
        assert lengths == {digits}, file_name

    result = model.run(beats, events)
    assert summary[0] == len(beats)
    assert summary[1] == len(events)
    assert summary[2] == len(result.frames)
    assert len(expected) == model.FRAME_BEATS * summary[2]
    assert expected == result.beats
    assert summary[3] == result.status
    assert summary[4] == model.STATUS_MASK
    assert [e[3] for e in events if e[1] == model.STATUS_CHECK] == result.checks

    stream, _ = built(name)
    assert beats == stream.beats(), "scenes.py no longer reproduces input.hex"


@pytest.mark.parametrize("name", list(scenes.SCENES))
def test_stream_rules(name):
    stream, result = built(name)
    events = sorted(stream.events, key=lambda e: e[0])
    assert [(e[1], e[2]) for e in events[:5]] == [
        (model.APB_WRITE, model.BLOCK_LENGTH), (model.APB_WRITE, model.AMBIGUITY_SCALE),
        (model.APB_WRITE, model.WEIGHT), (model.APB_WRITE, model.DET_THRESHOLD),
        (model.APB_WRITE, model.CONTROL)]
    assert all(e[0] == 0 for e in events[:5]) and events[4][3] == 1

    tlast = [t for t, _ in stream.beats()]
    assert tlast.index(1) == PREAMBLE - 1
    boundaries = np.array([0] + [k + 1 for k, t in enumerate(tlast) if t]
                          + [start for _, start, _, _ in stream.segments])
    for index, kind, _, _ in events[5:]:
        if kind != model.FRAME_RELEASE:
            assert np.min(np.abs(boundaries - index)) >= 200, index
    assert result.status & model.STATUS_CONFIG_PENDING == 0


def test_committed_size():
    total = sum(path.stat().st_size for path in scenes.CASES.rglob("*") if path.is_file())
    assert total < 8 * 1024 * 1024
    later = sum(path.stat().st_size for path in scenes.BENCH_SCENES.rglob("*") if path.is_file())
    assert later < 1024 * 1024


# physical truth on the quadratic scene

def test_quadratic_scene_against_truth():
    stream, result = built("quadratic")
    truth = scenes.quadratic_scene(101).truth
    assert len(result.frames) == 3

    x = np.arange(model.RANGE_BLOCKS) - 32.0
    curve = scenes.quadratic_centroid(32.0 * np.arange(model.RANGE_BLOCKS) + 15.5)
    seen = set()
    for frame in result.frames:
        weights = np.array([b.weight for b in frame.blocks])
        strong = np.flatnonzero(weights >= 64)
        assert len(strong) >= 12
        assert np.any(weights == 0) and np.any((weights > 0) & (weights < 16))
        assert np.any(weights == 255)

        for j in strong:
            block = frame.blocks[j]
            assert not np.isnan(truth[j]), f"block {j} is strong without a stable scatterer"
            assert abs(prf(block.centroid) - truth[j]) < 0.03, j
            if abs(truth[j] % 1.0 - 0.5) > 0.02:
                assert block.ambiguity == round(truth[j]), j
            seen.add(block.ambiguity)

        assert frame.fit.valid
        a = np.array(frame.fit.coefficients, float) / 2.0 ** 32
        fitted = a[0] + a[1] * x + a[2] * x * x
        assert np.max(np.abs(fitted - curve)) < 0.03
    assert min(seen) < 0 < max(seen) and 0 in seen


# DR-7: wrapped sub-look difference

def test_dr7_ambiguity_at_2499():
    _, result = built("ambiguity")
    frame = result.frames[0]
    for j, block in enumerate(frame.blocks):
        sign = 1 if j < 32 else -1
        assert block.ambiguity == 2 * sign, j
        assert abs(prf(block.centroid) - 2.499 * sign) < 0.01, j

        # the sub-look angles straddle the half-cycle wrap
        assert block.theta_up * block.theta_lo < 0
        assert min(abs(block.theta_up), abs(block.theta_lo)) > 0.45 * 65536

        # without the wrap the same angles give a wildly wrong ambiguity
        plain = (block.theta_up - block.theta_lo) * frame.config.ambiguity_scale
        unwrapped = (plain - block.theta_fb * 4096 + (1 << 27)) >> 28
        assert abs(unwrapped) > 50


# CENTROID held at -2^23

def test_centroid_limit_scene():
    stream, result = built("centroid_limit")
    events = sorted(stream.events, key=lambda e: e[0])
    assert [(e[0], e[2], e[3]) for e in events] == [
        (0, model.BLOCK_LENGTH, scenes.BLOCK_LENGTH), (0, model.AMBIGUITY_SCALE, 0xFFFFFF),
        (0, model.WEIGHT, 18), (0, model.DET_THRESHOLD, 0),
        (scenes.SATURATION_ENABLE_BIN, model.CONTROL, 1)]
    tlast = [t for t, _ in stream.beats()]
    assert len(tlast) == 19 * model.LINE_BINS and sum(tlast) == 19
    assert len(result.frames) == 1 and result.status & model.STATUS_TLAST_ERROR == 0

    frame = result.frames[0]
    for j, block in enumerate(frame.blocks):
        assert block.ambiguity == -128, j
        assert -0.3 < prf(block.theta_fb) < -0.2, j
        assert -0.13 < prf(block.delta) < -0.07, j
        assert block.centroid == -(1 << 23), j
        assert frame.beats[j] & 0xFFFFFF == 0x800000, j
        assert 0 < block.weight < 64, j

        # the low 24 bits alone would read a centroid near +128 PRF
        assert model.signed(block.ambiguity * (1 << 16) + block.theta_fb, 24) > 120 << 16, j

    # the fit of 64 equal saturated centroids is that centroid
    assert frame.fit.valid
    assert frame.fit.coefficients == (-(1 << 39), 0, 0)
    check_bounds(result.peaks, model.OPERAND_WIDTH)

    # a sample level of 1,800 to 6,000 rms in each block
    real, imag = model.split_samples(np.array([d for _, d in stream.beats()]))
    level = np.sqrt(np.mean((real.astype(float) ** 2 + imag ** 2).reshape(19, 64, 32), axis=(0, 2)))
    assert level.min() > 1000 and level.max() < 8000


# sub-look samples at both ends of a line

def test_line_edges_scene():
    stream, result = built("line_edges")
    events = sorted(stream.events, key=lambda e: e[0])
    assert [(e[0], e[2], e[3]) for e in events] == [
        (0, model.BLOCK_LENGTH, scenes.BLOCK_LENGTH), (0, model.AMBIGUITY_SCALE, 0xFFFFFF),
        (0, model.WEIGHT, BASE_WEIGHT), (0, model.DET_THRESHOLD, scenes.DET_THRESHOLD),
        (scenes.EDGE_ENABLE_BIN, model.CONTROL, 1)]
    tlast = [t for t, _ in stream.beats()]
    assert len(tlast) == 19 * model.LINE_BINS and sum(tlast) == 19
    assert len(result.frames) == 1 and result.status & model.STATUS_TLAST_ERROR == 0

    # the scale stretches every absolute centroid about 34.6 times, and none reaches the bounds of AMBIGUITY
    frame = result.frames[0]
    stretch = scenes.EDGE_SCALE / scenes.AMBIGUITY_SCALE
    for j, position in ((0, scenes.EDGE_POSITIONS[0]), (63, scenes.EDGE_POSITIONS[1])):
        block = frame.blocks[j]
        assert block.weight > 200, j
        assert abs(prf(block.centroid) - stretch * scenes.quadratic_centroid(position)) < 4.0, j
    assert all(-128 < block.ambiguity < 127 for block in frame.blocks)
    assert frame.fit.valid and frame.weighted_blocks == model.RANGE_BLOCKS
    check_bounds(result.peaks, model.OPERAND_WIDTH)


def edge_frame(change):
    """The line_edges frame with change(pulse, samples, data) applied to the sub-look samples of each line."""
    stream, result = built("line_edges")
    data = np.array([d for _, d in stream.beats()]).reshape(19, model.LINE_BINS)
    samples = []
    for pulse in range(1, 18):
        line = model.line_samples(data[pulse])
        change(pulse, line, data[pulse])
        samples.append(line)
    sums = sum(model.round_sum(model.line_sums(cur, prev)) for prev, cur in zip(samples, samples[1:]))
    return model.process_frame(model.wrap(sums, model.SUM_WIDTH), result.frames[0].config)


def first_beat_twice(line, data):
    real, imag = model.split_samples(data)
    for upper, names in ((True, ("upper_real", "upper_imag")), (False, ("lower_real", "lower_imag"))):
        for name, values in zip(names, model.rotate(real, imag, upper)):
            late = model.halfband_decimate(np.concatenate([values[:1], values[:-1]]))
            getattr(line, name)[:3] = late[:3]


def last_sample_lost(line):
    for name in ("upper_real", "upper_imag", "lower_real", "lower_imag"):
        getattr(line, name)[-1] = 0


def test_line_edges_scene_shows_end_samples():
    _, result = built("line_edges")
    frame = result.frames[0]
    assert edge_frame(lambda pulse, line, data: None).beats == frame.beats

    # the first beat entered twice in any one line shifts the taps of sub-look samples 0 to 2
    for chosen in range(1, 18):
        def change(pulse, line, data):
            if pulse == chosen:
                first_beat_twice(line, data)
        assert edge_frame(change).beats[0] != frame.beats[0], chosen

    changed = edge_frame(lambda pulse, line, data: last_sample_lost(line))
    assert changed.beats[63] != frame.beats[63]


def test_centroid_bound_reached_only_at_ambiguity_minus_128():
    config = model.FrameConfig(0xFFFFFF, 0, 0, 0)
    for real, imag in ((-1000, -1000), (-1000, 1000), (1000, -1000), (1000, 1000)):
        for upper, lower in (((1000, 0), (800, 600)), ((800, 600), (1000, 0))):
            fields = [real, imag, 0, upper[0], upper[1], lower[0], lower[1]]
            block = model.estimate_block(fields, config)
            joined = block.ambiguity * (1 << 16) + block.theta_fb
            assert block.ambiguity in (-128, 127)
            assert block.centroid == max(joined, -(1 << 23))
            assert (block.centroid == -(1 << 23)) == (block.ambiguity == -128 and block.theta_fb < 0)


# DR-8: rounding of weak block sums at OPERAND_WIDTH 14

def stream_array(lines):
    """Preamble of zeros, then whole lines with TLAST on bin 2047."""
    preamble = np.zeros((PREAMBLE, 2), np.int64)
    preamble[-1, 0] = 1
    body = np.zeros((len(lines) * model.LINE_BINS, 2), np.int64)
    body[model.LINE_BINS - 1::model.LINE_BINS, 0] = 1
    if lines:
        body[:, 1] = np.concatenate(lines)
    return np.concatenate([preamble, body])


def pack(real, imag):
    return (np.asarray(real, np.int64) & 0xFFFF) | ((np.asarray(imag, np.int64) & 0xFFFF) << 16)


def weak_block_lines(block, lines, target, seed):
    rng = np.random.default_rng(seed)
    phase = math.atan2(target[1], target[0]) / (2.0 * math.pi)
    amplitude = 4.0 * math.sqrt(math.hypot(*target) / 32.0)
    words = []
    for n in range(lines):
        noise = rng.normal(size=(2, model.LINE_BINS)) * 20.0
        signal = np.zeros(model.LINE_BINS, complex)
        signal[32 * block:32 * block + 32] = amplitude * np.exp(2j * np.pi * phase * n)
        words.append(pack(np.round(signal.real + noise[0]), np.round(signal.imag + noise[1])))
    return words


def test_dr8_weak_block_rounding_at_width_14():
    width = 14
    block = 20
    words = weak_block_lines(block, 1 + 1024, (1000, 300), seed=8)
    events = configuration(scenes.AMBIGUITY_SCALE, 0, block_length=1024)
    result = model.run(stream_array(words), events, width=width)
    frame = result.frames[0]
    angle = prf(frame.blocks[block].theta_fb) * 360.0
    truth = math.degrees(math.atan2(300, 1000))
    assert abs(angle - truth) < 1.0

    samples = [model.line_samples(line) for line in words]
    raw = np.array([model.line_sums(cur, prev, width)[block, :2]
                    for prev, cur in zip(samples, samples[1:])])
    assert np.all(np.abs(raw.mean(axis=0) - (1000, 300)) < 40)
    assert np.array_equal(model.round_sum(raw, width).sum(axis=0), frame.sums[block, :2])

    floor = (raw >> (2 * (width - 10))).sum(axis=0)
    floor_angle = prf(model.cordic(floor[0], floor[1])[0]) * 360.0
    assert abs(floor_angle - 11.1) < 1.5
    assert abs(floor_angle - truth) > 4.0


# DR-10: no fit from too few blocks

@pytest.mark.parametrize("name,weighted", [("zero", 0), ("two_blocks", 2)])
def test_dr10_invalid_fit(name, weighted):
    _, result = built(name)
    frame = result.frames[0]
    assert frame.weighted_blocks == weighted
    if name == "two_blocks":
        assert [j for j, b in enumerate(frame.blocks) if b.weight] == list(scenes.TWO_BLOCKS)
    assert not frame.fit.valid
    for k, beat in enumerate(frame.beats[64:]):
        assert beat == k << 48
    assert result.status & model.STATUS_FIT_VALID == 0
    assert (result.status >> 8) & 0x7F == weighted


def test_dr10_determinant_threshold():
    weights = [0] * model.RANGE_BLOCKS
    weights[31:34] = [1, 1, 1]
    centroids = [1000 * j for j in range(model.RANGE_BLOCKS)]
    fit = model.quadratic_fit(weights, centroids, det_threshold=1)
    assert fit.det == 4 and not fit.valid and fit.coefficients == (0, 0, 0)
    fit = model.quadratic_fit(weights, centroids, det_threshold=0)
    assert fit.valid and fit.coefficients[1] == 1000 << 16


# line classing, resets and configuration timing

def test_tlast_error_restarts_block():
    stream, result = built("tlast_error")
    assert result.status & model.STATUS_TLAST_ERROR
    events = configuration(scenes.AMBIGUITY_SCALE, BASE_WEIGHT)
    clean = [clean_run(stream, range(first, first + 17), events).frames[0].beats for first in (0, 41, 59)]
    assert [f.beats for f in result.frames] == clean
    cuts = [count for _, _, first, count in stream.segments if first == 0 and count < model.LINE_BINS]
    assert cuts == [300, scenes.LAST_LINE_CUT, scenes.FIRST_LINE_CUT]


def accumulated_sums(stream, pulses):
    """Azimuth sums of the given pulses, the first of them a first line."""
    beats = stream.beats()
    lines = {pulse: start for pulse, start, first, count in stream.segments
             if first == 0 and count == model.LINE_BINS}
    samples = [model.line_samples(np.array([beats[lines[pulse] + k][1] for k in range(model.LINE_BINS)]))
               for pulse in pulses]
    return sum(model.round_sum(model.line_sums(cur, prev)) for prev, cur in zip(samples, samples[1:]))


def test_tlast_error_scene_shows_stale_sums():
    stream, result = built("tlast_error")
    frames = result.frames

    # the lines of block 1 before its cut last line
    stale = model.process_frame(frames[1].sums + accumulated_sums(stream, range(24, 40)), frames[1].config)
    assert sum(a != b for a, b in zip(stale.beats, frames[1].beats)) > 32

    # frame 0 left in range blocks 31 to 63 of the bank that block 2 reuses
    sums = frames[2].sums.copy()
    sums[31:] += frames[0].sums[31:]
    stale = model.process_frame(sums, frames[2].config)
    assert sum(a != b for a, b in zip(stale.beats[31:64], frames[2].beats[31:64])) > 16


def test_config_change_timing():
    stream, result = built("config_change")
    assert len(result.frames) == 2
    first = clean_run(stream, range(0, 17),
                      configuration(scenes.AMBIGUITY_SCALE // 2, BASE_WEIGHT))
    second_weight = 17 | 250 << 8
    second = clean_run(stream, range(16, 49),
                       configuration(scenes.AMBIGUITY_SCALE, second_weight, block_length=32))
    assert result.frames[0].beats == first.frames[0].beats
    assert result.frames[1].beats == second.frames[0].beats

    # each setting, read live instead of at the block start, changes a frame
    assert result.frames[0].beats != clean_run(stream, range(0, 17), configuration(
        scenes.AMBIGUITY_SCALE, BASE_WEIGHT)).frames[0].beats
    assert result.frames[0].beats != clean_run(stream, range(0, 17), configuration(
        scenes.AMBIGUITY_SCALE // 2, scenes.WEIGHT_SHIFT | 250 << 8)).frames[0].beats
    assert result.frames[0].beats != clean_run(stream, range(0, 17), configuration(
        scenes.AMBIGUITY_SCALE // 2, 17 | scenes.COHERENCE_MIN << 8)).frames[0].beats
    assert result.frames[1].beats != clean_run(stream, range(16, 49), configuration(
        scenes.AMBIGUITY_SCALE, second_weight, block_length=32,
        det_threshold=0xFFFFFFFF)).frames[0].beats


def test_core_reset_keeps_registers():
    stream, result = built("core_reset")
    assert len(result.frames) == 1
    weight = (scenes.WEIGHT_SHIFT - 1) | scenes.COHERENCE_MIN << 8
    clean = clean_run(stream, range(12, 29), configuration(scenes.AMBIGUITY_SCALE, weight))
    assert result.frames[0].beats == clean.frames[0].beats
    assert result.status >> 16 == 1


def test_apb_reset_restarts_with_new_configuration():
    stream, result = built("apb_reset")
    clean = clean_run(stream, range(10, 27), configuration(scenes.AMBIGUITY_SCALE, BASE_WEIGHT))
    assert [f.beats for f in result.frames] == [f.beats for f in clean.frames]
    assert result.status & 0x3 == 0 and result.status >> 16 == 1
    cuts = [segment for segment in stream.segments if segment[3] < model.LINE_BINS]
    assert len(cuts) == 2 and cuts[1][0] < 9
    events = sorted(stream.events, key=lambda e: e[0])
    reset = next(k for k, e in enumerate(events) if e[1] == model.APB_RESET)
    assert events[reset - 1][:2] == (events[reset][0], model.APB_WRITE)


def test_overrun_drops_frame():
    stream, result = built("quadratic")
    dropped = model.run(stream.beats(), stream.events, dropped_blocks={1})
    assert [f.beats for f in dropped.frames] == [result.frames[0].beats, result.frames[2].beats]
    assert dropped.status & model.STATUS_OVERRUN
    assert dropped.status >> 16 == 2


def test_overrun_boundary():
    stream, result = built("overrun_boundary")
    offsets = scenes.RELEASE_OFFSETS
    assert offsets == (-2, -1, 0, 1, 2)
    assert result.dropped == [4, 6]
    assert [c & model.STATUS_OVERRUN for c in result.checks] == [int(k > 0) for k in offsets]
    assert [c >> 16 for c in result.checks] == [1, 2, 3, 4, 5]
    assert result.frames[0].beats == built("zero")[1].frames[0].beats
    assert len({tuple(f.beats) for f in result.frames}) == len(result.frames)

    # a release in the cycle at which the block ends, and one cycle later
    for offset, dropped in ((0, []), (1, [1])):
        single = scenes.build_overrun_boundary(offsets=(offset,))
        assert model.run(single.beats(), sorted(single.events, key=lambda e: e[0])).dropped == dropped


def paused_blocks(pauses, releases):
    """The ambiguity block as the bench's block_pause run sends it, once for each pause.

    Each copy starts with ENABLE 0, a discarded line in which ENABLE rises at bin 1000, then the scene's first
    line and 16 lines, then the given number of beats of the next line, after which the bench stops the stream.
    A release value other than None accepts the held frame's last beat that many cycles after the copy's last
    beat, and STATUS is checked after the pause.
    """
    stream, _ = built("ambiguity")
    scene = stream.beats()
    first = scenes.PREAMBLE_BINS
    block = scene[first:]
    rng = np.random.default_rng(25)
    beats = []
    events = [e for e in sorted(stream.events, key=lambda e: e[0]) if e[2] != model.CONTROL]
    for pause, release in zip(pauses, releases):
        events.append((len(beats), model.APB_WRITE, model.CONTROL, 0))
        events.append((len(beats) + 1000, model.APB_WRITE, model.CONTROL, 1))
        beats += [(int(k == model.LINE_BINS - 1), int(d)) for k, d in
                  enumerate(rng.integers(0, 1 << 32, model.LINE_BINS))]
        beats += block
        last = len(beats) - 1
        beats += [(0, d) for _, d in block[:pause]]
        if release is not None:
            events.append((last, model.FRAME_RELEASE, 0, release))
            events.append((len(beats), model.STATUS_CHECK, model.STATUS, 0))
    return beats, sorted(events, key=lambda e: e[0])


def test_overrun_boundary_after_a_pause():
    pauses = (1, 1, 1, 2, 2, 2, 3, 3, 3)
    releases = (None, 29, 30) * 3
    beats, events = paused_blocks(pauses, releases)
    result = model.run(beats, events)
    frame = built("ambiguity")[1].frames[0]
    assert result.dropped == [2, 5, 8]
    assert [f.beats for f in result.frames] == [frame.beats] * 6
    assert [c & model.STATUS_OVERRUN for c in result.checks] == [0, 1] * 3
    assert [c >> 16 for c in result.checks] == [1, 2, 3, 4, 5, 6]
    assert result.status & model.STATUS_TLAST_ERROR == 0


def test_register_writes():
    registers = model.Registers()
    assert registers.write(model.BLOCK_LENGTH, 48)
    assert registers.write(model.BLOCK_LENGTH, 8)
    assert registers.block_length == 1024
    assert not registers.write(model.BLOCK_LENGTH, 32)
    assert registers.write(model.ID, 0) and registers.write(0x038, 1)
    assert registers.write(model.MEMORY_RESULT, 0)
    assert not registers.write(model.MEMORY_TEST, 3) and registers.self_test == 1
    registers.write(model.CONTROL, 1)
    assert registers.write(model.MEMORY_TEST, 1) and registers.self_test == 1
    assert not registers.write(model.MEMORY_TEST, 0)
    registers.sticky = 3
    registers.write(model.STATUS, 1)
    assert registers.sticky == 2


# bounds stated by the specification

def check_bounds(peaks, width):
    limits = {
        "operand": (1 << (width - 1)) - 1,
        "fullband_product": (1 << (2 * width - 1)) - 1,
        "sublook_product": (1 << (2 * width - 1)) - 1,
        "power": (1 << (2 * width - 1)) - 1,
        "fullband_block_sum": (1 << (2 * width + 4)) - 1,
        "sublook_block_sum": (1 << (2 * width + 4)) - 1,
        "sublook_sample": 32767,
        "rounded_sum": (1 << 24) - 1,
        "azimuth_sum": (1 << 35) - 1,
        "cordic_xy": (1 << 39) - 1,
        "magnitude": (1 << 38) - 1,
        "S0": (1 << 14) - 1, "S1": (1 << 18) - 1, "S2": (1 << 23) - 1,
        "S3": (1 << 27) - 1, "S4": (1 << 32) - 1,
        "T0": (1 << 37) - 1, "T1": (1 << 41) - 1, "T2": (1 << 46) - 1,
        "minor": (1 << 56) - 1,
        "det": (1 << 96) - 1,
    }
    for name, value in peaks.values.items():
        if name in limits:
            assert value <= limits[name], f"{name} {value} above {limits[name]}"
    return limits


@pytest.mark.parametrize("name", list(scenes.SCENES))
def test_bounds_on_scenes(name):
    _, result = built(name)
    check_bounds(result.peaks, model.OPERAND_WIDTH)
    assert result.peaks.values.get("centroid", 0) < 1 << 23


def full_scale_lines(count):
    """Lines at full scale: steady, turning by a quarter cycle, and tones at +fs/4."""
    phase = np.arange(model.LINE_BINS) % 4
    steady = pack(np.full(model.LINE_BINS, 32767), np.full(model.LINE_BINS, -32768))
    turned = pack(np.full(model.LINE_BINS, 32767), np.full(model.LINE_BINS, 32767))
    tone = pack(np.select([phase == 0, phase == 1, phase == 2, phase == 3],
                          [32767, -32768, -32768, 32767]),
                np.select([phase == 0, phase == 1, phase == 2, phase == 3],
                          [32767, 32767, -32768, -32768]))
    return [(steady, steady, turned, tone)[n % 4] for n in range(count)]


@pytest.mark.parametrize("width,block_length", [(10, 16), (14, 1024)])
def test_bounds_at_full_scale(width, block_length):
    events = configuration(0xFFFFFF, 0, block_length=block_length)
    result = model.run(stream_array(full_scale_lines(1 + block_length)), events, width=width)
    assert len(result.frames) == 1
    limits = check_bounds(result.peaks, width)
    assert result.peaks.values["rounded_sum"] > limits["rounded_sum"] // 2
    assert result.peaks.values["fullband_block_sum"] > limits["fullband_block_sum"] // 2
    assert result.peaks.values["sublook_sample"] == 32767


def test_bounds_of_the_fit():
    xs = np.arange(model.RANGE_BLOCKS) - 32
    peaks = model.Peaks()
    for pattern in ("all", "negative", "positive"):
        weights = [255 if pattern == "all" or (x < 0) == (pattern == "negative") else 0
                   for x in xs]
        for sign in (1, -1):
            centroids = [sign * ((1 << 23) - 1 if x >= 0 else -(1 << 23)) for x in xs]
            model.quadratic_fit(weights, centroids, 1, peaks)
            model.quadratic_fit(weights, [-(1 << 23)] * len(xs), 1, peaks)
    limits = check_bounds(peaks, model.OPERAND_WIDTH)
    for name in ("S0", "S1", "S3", "T0", "T1"):
        assert peaks.values[name] > limits[name] // 2, name


def test_operand_width_follows_package(tmp_path):
    package = tmp_path / "dce_pkg.sv"
    package.write_text("package dce_pkg;\n  localparam int OPERAND_WIDTH = 14;\nendpackage\n")
    assert model.package_operand_width(package) == 14
    text = model.PACKAGE_PATH.read_text()
    assert f"localparam int OPERAND_WIDTH = {model.OPERAND_WIDTH};" in text
