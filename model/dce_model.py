import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "dce_pkg.sv"


def package_operand_width(path=PACKAGE_PATH):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+OPERAND_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no OPERAND_WIDTH in {path}")
    return int(match.group(1))


OPERAND_WIDTH = package_operand_width()

LINE_BINS = 2048
BLOCK_BINS = 32
RANGE_BLOCKS = 64
SUBLOOK_SAMPLES = 1024
SUBLOOK_BLOCK = SUBLOOK_SAMPLES // RANGE_BLOCKS
SUM_WIDTH = 36
CORDIC_WIDTH = 40
ANGLE_BITS = 20
FRAME_BEATS = RANGE_BLOCKS + 3

HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
ARCTAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
                326, 163, 81, 41, 20, 10, 5, 3, 1)

# field order of a range-block record
FB_RE, FB_IM, FB_POW, UP_RE, UP_IM, LO_RE, LO_IM = range(7)

# register offsets
CONTROL = 0x000
BLOCK_LENGTH = 0x004
AMBIGUITY_SCALE = 0x008
WEIGHT = 0x00C
DET_THRESHOLD = 0x010
STATUS = 0x020
APPLIED = 0x024
ID = 0x028
MEMORY_TEST = 0x030
MEMORY_RESULT = 0x034

# event kinds
APB_WRITE = 1
CORE_RESET = 2
APB_RESET = 3
FRAME_RELEASE = 4
STATUS_CHECK = 5

# cycles from the edge that accepts a block's last beat to the edge at which the block ends, as the interface
# states it. The figure was first measured at the ports by releasing a held frame on either side of it, and
# the bench run overrun_boundary keeps the RTL to it.
BLOCK_END_CYCLES = 29

STATUS_OVERRUN = 1 << 0
STATUS_TLAST_ERROR = 1 << 1
STATUS_FIT_VALID = 1 << 2
STATUS_CONFIG_PENDING = 1 << 3
STATUS_MASK = 0xFFFF7F0F

VALID_BLOCK_LENGTHS = tuple(1 << k for k in range(4, 11))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Peaks:
    """Largest magnitude seen for every bounded quantity."""

    values: dict = field(default_factory=dict)

    def note(self, name, magnitude):
        magnitude = abs(int(magnitude))
        if magnitude > self.values.get(name, -1):
            self.values[name] = magnitude

    def note_array(self, name, array):
        if array.size:
            self.note(name, np.max(np.abs(array)))


# sample path

def split_samples(data):
    data = np.asarray(data, dtype=np.int64)
    real = ((data & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((data >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real, imag


def round_operand(values, width):
    shift = 16 - width
    limit = (1 << (width - 1)) - 1
    return np.clip((values + (1 << (shift - 1))) >> shift, -limit, limit)


def rotate(real, imag, upper):
    phase = np.arange(real.size) % 4
    if not upper:
        phase = (-phase) % 4
    out_real = np.select([phase == 0, phase == 1, phase == 2, phase == 3],
                         [real, imag, -real, -imag])
    out_imag = np.select([phase == 0, phase == 1, phase == 2, phase == 3],
                         [imag, -real, -imag, real])
    return out_real, out_imag


def halfband_decimate(values):
    padded = np.concatenate([np.zeros(5, np.int64), values, np.zeros(5, np.int64)])
    acc = np.zeros(SUBLOOK_SAMPLES, np.int64)
    for k, tap in enumerate(HALFBAND):
        if tap:
            acc += tap * padded[k:k + LINE_BINS:2]
    return np.clip((acc + 256) >> 9, -32768, 32767)


@dataclass
class LineSamples:
    """One complete line as the correlators see it."""

    real: np.ndarray
    imag: np.ndarray
    upper_real: np.ndarray
    upper_imag: np.ndarray
    lower_real: np.ndarray
    lower_imag: np.ndarray


def line_samples(data):
    real, imag = split_samples(data)
    if real.size != LINE_BINS:
        raise ValueError("a line has 2048 bins")
    upper = rotate(real, imag, upper=True)
    lower = rotate(real, imag, upper=False)
    return LineSamples(real, imag,
                       halfband_decimate(upper[0]), halfband_decimate(upper[1]),
                       halfband_decimate(lower[0]), halfband_decimate(lower[1]))


def conjugate_product(cur_real, cur_imag, prev_real, prev_imag, width, peaks, label):
    a_real = round_operand(cur_real, width)
    a_imag = round_operand(cur_imag, width)
    c_real = round_operand(prev_real, width)
    c_imag = round_operand(prev_imag, width)
    product_real = a_real * c_real + a_imag * c_imag
    product_imag = a_imag * c_real - a_real * c_imag
    if peaks is not None:
        peaks.note_array("operand", np.concatenate([a_real, a_imag, c_real, c_imag]))
        peaks.note_array(label + "_product", np.concatenate([product_real, product_imag]))
    return a_real, a_imag, product_real, product_imag


def line_sums(cur, prev, width=OPERAND_WIDTH, peaks=None):
    """Raw block sums S of one accumulated line, shape (64, 7)."""
    sums = np.zeros((RANGE_BLOCKS, 7), np.int64)

    a_real, a_imag, product_real, product_imag = conjugate_product(
        cur.real, cur.imag, prev.real, prev.imag, width, peaks, "fullband")
    power = a_real * a_real + a_imag * a_imag
    sums[:, FB_RE] = product_real.reshape(RANGE_BLOCKS, BLOCK_BINS).sum(axis=1)
    sums[:, FB_IM] = product_imag.reshape(RANGE_BLOCKS, BLOCK_BINS).sum(axis=1)
    sums[:, FB_POW] = power.reshape(RANGE_BLOCKS, BLOCK_BINS).sum(axis=1)

    for index, look in ((UP_RE, "upper"), (LO_RE, "lower")):
        _, _, product_real, product_imag = conjugate_product(
            getattr(cur, look + "_real"), getattr(cur, look + "_imag"),
            getattr(prev, look + "_real"), getattr(prev, look + "_imag"),
            width, peaks, "sublook")
        sums[:, index] = product_real.reshape(RANGE_BLOCKS, SUBLOOK_BLOCK).sum(axis=1)
        sums[:, index + 1] = product_imag.reshape(RANGE_BLOCKS, SUBLOOK_BLOCK).sum(axis=1)

    if peaks is not None:
        peaks.note_array("power", power)
        peaks.note_array("fullband_block_sum", sums[:, :3])
        peaks.note_array("sublook_block_sum", sums[:, 3:])
        peaks.note_array("sublook_sample", np.concatenate(
            [cur.upper_real, cur.upper_imag, cur.lower_real, cur.lower_imag]))
    return sums


def round_sum(sums, width=OPERAND_WIDTH):
    shift = 2 * (width - 10)
    if shift == 0:
        return sums.copy()
    return (sums + (1 << (shift - 1))) >> shift


# phase, weight and ambiguity

def cordic(x, y, peaks=None):
    """Vectoring CORDIC: angle in 2^-16 cycle (signed 16 bits) and magnitude."""
    x = int(x)
    y = int(y)
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    else:
        z = 0
    for i, step in enumerate(ARCTAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        if peaks is not None:
            peaks.note("cordic_xy", max(abs(x), abs(y)))
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = z % (1 << ANGLE_BITS)
    angle = signed((z + 8) >> 4, 16)
    return angle, x


@dataclass
class FrameConfig:
    ambiguity_scale: int
    weight_shift: int
    coherence_min: int
    det_threshold: int


@dataclass
class BlockEstimate:
    theta_fb: int
    theta_up: int
    theta_lo: int
    magnitude: int
    power: int
    weight: int
    delta: int
    ambiguity: int
    centroid: int


def estimate_block(fields, config, peaks=None):
    theta_fb, magnitude = cordic(fields[FB_RE], fields[FB_IM], peaks)
    theta_up, _ = cordic(fields[UP_RE], fields[UP_IM], peaks)
    theta_lo, _ = cordic(fields[LO_RE], fields[LO_IM], peaks)
    power = int(fields[FB_POW])

    if magnitude * 256 >= config.coherence_min * power:
        weight = min(magnitude >> config.weight_shift, 255)
    else:
        weight = 0

    delta = signed(theta_up - theta_lo, 16)
    absolute = delta * config.ambiguity_scale
    ambiguity = clamp((absolute - theta_fb * (1 << 12) + (1 << 27)) >> 28, -128, 127)
    # only ambiguity -128 with a negative fraction reaches the bound
    centroid = max(ambiguity * (1 << 16) + theta_fb, -(1 << 23))

    if peaks is not None:
        peaks.note("magnitude", magnitude)
        peaks.note("centroid", centroid)
    return BlockEstimate(theta_fb, theta_up, theta_lo, magnitude, power, weight,
                         delta, ambiguity, centroid)


# quadratic fit

def det3(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


@dataclass
class Fit:
    valid: bool
    coefficients: tuple
    saturated: tuple
    sums: tuple
    targets: tuple
    det: int
    numerators: tuple


def quadratic_fit(weights, centroids, det_threshold, peaks=None):
    xs = [j - RANGE_BLOCKS // 2 for j in range(RANGE_BLOCKS)]
    s = [sum(w * x ** k for w, x in zip(weights, xs)) for k in range(5)]
    t = [sum(w * x ** k * c for w, x, c in zip(weights, xs, centroids)) for k in range(3)]
    matrix = [[s[0], s[1], s[2]], [s[1], s[2], s[3]], [s[2], s[3], s[4]]]
    det = det3(matrix)
    numerators = []
    for k in range(3):
        replaced = [row[:] for row in matrix]
        for row in range(3):
            replaced[row][k] = t[row]
        numerators.append(det3(replaced))

    if peaks is not None:
        for k in range(5):
            peaks.note(f"S{k}", s[k])
        for k in range(3):
            peaks.note(f"T{k}", t[k])
        for r0 in range(3):
            for r1 in range(r0 + 1, 3):
                for c0 in range(3):
                    for c1 in range(c0 + 1, 3):
                        minor = (matrix[r0][c0] * matrix[r1][c1]
                                 - matrix[r0][c1] * matrix[r1][c0])
                        peaks.note("minor", minor)
        peaks.note("det", det)
        for value in numerators:
            peaks.note("det", value)

    weighted = sum(1 for w in weights if w > 0)
    valid = weighted >= 3 and det >= det_threshold * (1 << 16)
    coefficients = []
    saturated = []
    for value in numerators:
        if not valid:
            coefficients.append(0)
            saturated.append(False)
            continue
        quotient = truncating_divide(value * (1 << 16), det)
        limited = clamp(quotient, -(1 << 47), (1 << 47) - 1)
        coefficients.append(limited)
        saturated.append(limited != quotient)
    return Fit(valid, tuple(coefficients), tuple(saturated), tuple(s), tuple(t), det,
               tuple(numerators))


# frame

@dataclass
class Frame:
    beats: list
    blocks: list
    fit: Fit
    config: FrameConfig
    sums: np.ndarray

    @property
    def weighted_blocks(self):
        return sum(1 for block in self.blocks if block.weight > 0)


def centroid_beat(j, block):
    return ((block.centroid & 0xFFFFFF)
            | (block.ambiguity & 0xFF) << 24
            | (block.theta_fb & 0xFFFF) << 32
            | block.weight << 48
            | j << 56)


def coefficient_beat(k, fit):
    return ((fit.coefficients[k] & ((1 << 48) - 1))
            | k << 48
            | int(fit.saturated[k]) << 62
            | int(fit.valid) << 63)


def process_frame(sums, config, peaks=None):
    blocks = [estimate_block([int(v) for v in sums[j]], config, peaks)
              for j in range(RANGE_BLOCKS)]
    fit = quadratic_fit([b.weight for b in blocks], [b.centroid for b in blocks],
                        config.det_threshold, peaks)
    beats = [centroid_beat(j, b) for j, b in enumerate(blocks)]
    beats += [coefficient_beat(k, fit) for k in range(3)]
    return Frame(beats, blocks, fit, config, sums.copy())


# registers

@dataclass
class Registers:
    control: int = 0
    block_length: int = 1024
    ambiguity_scale: int = 0
    weight: int = 0x14
    det_threshold: int = 1
    sticky: int = 0
    fit_valid: int = 0
    weighted_blocks: int = 0
    frame_count: int = 0
    self_test: int = 0

    def reset(self):
        self.__init__()

    def write(self, offset, value):
        """Apply one APB write; returns True when the access gets pslverr."""
        value &= 0xFFFFFFFF
        if offset == CONTROL:
            self.control = value & 1
        elif offset == BLOCK_LENGTH:
            if value not in VALID_BLOCK_LENGTHS:
                return True
            self.block_length = value
        elif offset == AMBIGUITY_SCALE:
            self.ambiguity_scale = value & 0xFFFFFF
        elif offset == WEIGHT:
            self.weight = value & 0xFF3F
        elif offset == DET_THRESHOLD:
            self.det_threshold = value
        elif offset == STATUS:
            self.sticky &= ~value & (STATUS_OVERRUN | STATUS_TLAST_ERROR)
        elif offset == MEMORY_TEST:
            # the scenes start no memory test, so only the refusal of a start while enabled is modelled
            if value & 1:
                if self.enable:
                    return True
                self.self_test = (value >> 1) & 1
        else:
            return True
        return False

    @property
    def enable(self):
        return self.control & 1

    def frame_config(self):
        return FrameConfig(self.ambiguity_scale, self.weight & 0x3F, (self.weight >> 8) & 0xFF,
                           self.det_threshold)

    def status(self):
        return (self.sticky
                | self.fit_valid << 2
                | self.weighted_blocks << 8
                | (self.frame_count & 0xFFFF) << 16)


# stream

@dataclass
class Result:
    frames: list
    status: int
    peaks: Peaks
    dropped: list
    registers: Registers
    checks: list

    @property
    def beats(self):
        return [beat for frame in self.frames for beat in frame.beats]


class Core:
    """Line classing, azimuth accumulation and the status events of the core."""

    def __init__(self, registers, width, dropped_blocks, peaks):
        self.registers = registers
        self.width = width
        self.dropped_blocks = set(dropped_blocks)
        self.peaks = peaks
        self.frames = []
        self.dropped = []
        self.blocks_ended = 0
        self.releases_left = 0
        self.reset()

    def reset(self):
        self.previous = None
        self.count = 0
        self.held = None
        self.release_time = None
        self.length = None
        self.config = None
        self.sums = np.zeros((RANGE_BLOCKS, 7), np.int64)

    def restart(self):
        self.count = 0

    def accumulate(self, line, start_length, start_config, last_index):
        samples = line_samples(line)
        if self.previous is not None:
            rounded = round_sum(line_sums(samples, self.previous, self.width, self.peaks),
                                self.width)
            self.peaks.note_array("rounded_sum", rounded)
            if self.count == 0:
                self.length = start_length
                self.config = start_config
                total = rounded
            else:
                total = self.sums + rounded
            self.peaks.note_array("azimuth_sum", total)
            self.sums = wrap(total, SUM_WIDTH)
            self.count += 1
            if self.count >= self.length:
                self.end_block(last_index + BLOCK_END_CYCLES)
        self.previous = samples

    def end_block(self, time):
        number = self.blocks_ended
        self.blocks_ended += 1
        self.count = 0

        # the bank of a held frame is free again from the cycle that accepts the frame's last beat
        owned = self.held is not None and (self.release_time is None or self.release_time > time)
        if self.held is not None and self.release_time is not None:
            self.held = None
        if number in self.dropped_blocks or owned:
            self.dropped.append(number)
            self.registers.sticky |= STATUS_OVERRUN
            return
        frame = process_frame(self.sums, self.config, self.peaks)
        self.frames.append(frame)
        if self.releases_left > 0:
            self.held = frame
            self.release_time = None
        else:
            self.send(frame)

    def send(self, frame):
        self.registers.fit_valid = int(frame.fit.valid)
        self.registers.weighted_blocks = frame.weighted_blocks
        self.registers.frame_count = (self.registers.frame_count + 1) & 0xFFFF

    def release(self, time):
        if self.held is None or self.release_time is not None:
            raise ValueError(f"release at {time} with no frame held")
        self.releases_left -= 1
        self.release_time = time
        self.send(self.held)

    def tlast_error(self):
        self.registers.sticky |= STATUS_TLAST_ERROR
        self.restart()
        self.previous = None


def run(beats, events=(), width=None, dropped_blocks=()):
    """Run a beat stream through the model.

    beats: sequence of (tlast, data) with data the 32-bit s_axis_tdata, or an array of shape (n, 2).
    events: sequence of (index, kind, offset, value), done before beat index.
    dropped_blocks: numbers of ended blocks (from 0) whose frames are lost to overrun.

    While a frame release event is still to come, every frame waits on m_axis for it, and the release
    accepts the frame's last beat value cycles after beat index. The stream is taken to run one beat a
    cycle, so beat indices count cycles.
    """
    width = OPERAND_WIDTH if width is None else width
    if not 10 <= width <= 14:
        raise ValueError("OPERAND_WIDTH is 10 to 14")

    if isinstance(beats, np.ndarray):
        tlast = beats[:, 0].astype(np.int8)
        data = beats[:, 1].astype(np.int64) & 0xFFFFFFFF
    else:
        tlast = np.fromiter((int(b[0]) for b in beats), dtype=np.int8, count=len(beats))
        data = np.fromiter((int(b[1]) & 0xFFFFFFFF for b in beats), dtype=np.int64,
                           count=len(beats))
    last_positions = np.flatnonzero(tlast)
    events = sorted(events, key=lambda e: e[0])
    event_indices = [e[0] for e in events]

    registers = Registers()
    peaks = Peaks()
    core = Core(registers, width, dropped_blocks, peaks)
    core.releases_left = sum(1 for e in events if e[1] == FRAME_RELEASE)
    checks = []

    discarding = True
    line_start = 0
    start_length = registers.block_length
    start_config = registers.frame_config()
    position = 0
    next_event = 0
    total = len(beats)

    def next_last(index):
        k = np.searchsorted(last_positions, index)
        return int(last_positions[k]) if k < last_positions.size else total

    while True:
        while next_event < len(events) and events[next_event][0] <= position:
            event_index, kind, offset, value = events[next_event]
            next_event += 1
            was_enabled = registers.enable
            if kind == APB_WRITE:
                registers.write(offset, value)
            elif kind == CORE_RESET:
                core.reset()
                discarding = True
            elif kind == APB_RESET:
                registers.reset()
            elif kind == FRAME_RELEASE:
                core.release(event_index + value)
            elif kind == STATUS_CHECK:
                status = registers.status()
                checks.append(status)
                registers.write(STATUS, status & (STATUS_OVERRUN | STATUS_TLAST_ERROR))
            else:
                raise ValueError(f"unknown event kind {kind}")
            if was_enabled and not registers.enable:
                core.restart()
                discarding = True
            elif registers.enable and not was_enabled:
                discarding = True
        if not discarding and position == line_start:
            start_length = registers.block_length
            start_config = registers.frame_config()

        if position >= total:
            if next_event < len(events):
                continue
            break
        upcoming = min(event_indices[next_event], total) if next_event < len(events) else total

        # discarded beats up to and including the next TLAST
        if discarding:
            if not registers.enable:
                position = upcoming
                continue
            last = next_last(position)
            if upcoming <= last:
                position = upcoming
                continue
            discarding = False
            position = last + 1
            line_start = position
            core.previous = None
            continue

        end = line_start + LINE_BINS - 1
        last = next_last(position)
        stop = min(last, end)
        if upcoming <= stop:
            position = upcoming
            continue
        if stop >= total:
            position = total
            continue

        # early TLAST: the next beat starts a first line
        if last < end:
            core.tlast_error()
            position = last + 1
            line_start = position
            continue

        # bin 2047 without TLAST: discard through the next TLAST
        if last > end:
            core.tlast_error()
            discarding = True
            position = end + 1
            continue

        core.accumulate(data[line_start:end + 1], start_length, start_config, end)
        position = end + 1
        line_start = position

    return Result(core.frames, registers.status(), peaks, core.dropped, registers, checks)


# vector files

def read_input_hex(path):
    beats = []
    for line in pathlib.Path(path).read_text().split():
        word = int(line, 16)
        beats.append(((word >> 32) & 1, word & 0xFFFFFFFF))
    return beats


def read_events_hex(path):
    events = []
    for line in pathlib.Path(path).read_text().split():
        word = int(line, 16)
        index = (word >> 64) & 0xFFFFFFFF
        kind = (word >> 48) & 0xFFFF
        offset = (word >> 32) & 0xFFFF
        events.append((index, kind, offset, word & 0xFFFFFFFF))
    return events


def read_expected_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def read_summary_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def write_input_hex(path, beats):
    text = "".join(f"{(int(t) << 32) | (int(d) & 0xFFFFFFFF):09x}\n" for t, d in beats)
    pathlib.Path(path).write_text(text)


def write_events_hex(path, events):
    text = "".join(f"{index:08x}{(kind << 16) | offset:08x}{value & 0xFFFFFFFF:08x}\n"
                   for index, kind, offset, value in events)
    pathlib.Path(path).write_text(text)


def write_expected_hex(path, beats):
    pathlib.Path(path).write_text("".join(f"{beat:016x}\n" for beat in beats))


def write_summary_hex(path, words):
    pathlib.Path(path).write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))
