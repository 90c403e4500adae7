"""Bit-exact reference model of the Peppermint-GRD gridding engine.

The model covers one field at a time: trajectory and deflection codes, pairing
through the testbench detector, the kernel unit, the weight and value sums, the
reciprocal and the normalized beats.  Running the file executes its self-tests.
"""

from dataclasses import dataclass, field
import math

KERNEL_PHASES = 8
SIDE = 64
PIXELS = SIDE * SIDE
SUM_MAX = 0xFFFF_FFFF
MAGNITUDE_MAX = 19897
CORDIC_GAIN = 1.64676
ATAN_TABLE = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5]
RESET_CODE = (0x8000, 0x8000)

# detector sample_valid modes
VALID_ALWAYS = 0
VALID_PATTERN = 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def cordic(magnitude, angle):
    m = min(magnitude, MAGNITUDE_MAX)
    big = m << 3
    quadrant = ((angle + 0x2000) >> 14) & 3
    residue = signed16(angle - quadrant * 0x4000)
    z = residue << 2
    x, y = [(big, 0), (0, big), (-big, 0), (0, -big)][quadrant]
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return x >> 3, y >> 3


def pack_taps(taps):
    return taps[0] | taps[1] << 8 | taps[2] << 16 | taps[3] << 24


def unpack_taps(word):
    return [(word >> (8 * t)) & 0xFF for t in range(4)]


# testbench detector

def specimen(x, y):
    c0 = x
    if ((x >> 13) ^ (y >> 13)) & 1:
        c1 = 0xFFFF
    else:
        c1 = ((x + y) >> 4) & 0x0FFF
    c2 = 0xFFFF - y
    c3 = ((x * 3) ^ (y * 5)) & 0xFFFF
    return [c0, c1, c2, c3]


def detector_valid(mode, blank, code):
    if blank is not None and code == blank:
        return False
    if mode == VALID_PATTERN:
        return ((code[0] & 63) + 3 * (code[1] & 31)) % 5 != 0
    return True


@dataclass
class FieldConfig:
    traj_mode: int = 0
    step_count: int = 0
    pair_delay: int = 5
    slew_limit: int = 0
    center: tuple = (0x8000, 0x8000)
    amplitude: tuple = (0, 0)
    a_start: int = 0
    a_step: int = 0
    b_start: int = 0
    b_step: int = 0
    kernel_x: list = field(default_factory=lambda: [0] * KERNEL_PHASES)
    kernel_y: list = field(default_factory=lambda: [0] * KERNEL_PHASES)
    valid_mode: int = VALID_ALWAYS
    blank: tuple = None
    sample_period_ns: int = 50

    def registers(self):
        return {
            0x020: self.traj_mode & 1,
            0x024: self.step_count & 0xFFFFF,
            0x028: self.pair_delay & 0x1F,
            0x02C: self.slew_limit & 0xFFFF,
            0x030: (self.center[0] & 0xFFFF) | (self.center[1] & 0xFFFF) << 16,
            0x034: (self.amplitude[0] & 0x7FFF) | (self.amplitude[1] & 0x7FFF) << 16,
            0x038: self.a_start & 0xFFFFFF,
            0x03C: self.a_step & 0xFFFFFF,
            0x040: self.b_start & 0xFFFFFF,
            0x044: self.b_step & 0xFFFFFF,
        }


# trajectory

def accumulators(cfg, n):
    a = (cfg.a_start + n * cfg.a_step) & 0xFFFFFF
    b = (cfg.b_start + n * cfg.b_step) & 0xFFFFFF
    return a, b


def target(cfg, n):
    a, b = accumulators(cfg, n)
    if cfg.traj_mode == 0:
        x_offset, y_offset = cordic(b >> 8, a >> 8)
    else:
        x_offset, _ = cordic(cfg.amplitude[0] & 0x7FFF, a >> 8)
        _, y_offset = cordic(cfg.amplitude[1] & 0x7FFF, b >> 8)
    tx = min(max(cfg.center[0] + x_offset, 0), 0xFFFF)
    ty = min(max(cfg.center[1] + y_offset, 0), 0xFFFF)
    return tx, ty


def clamp_axis(last, goal, limit):
    delta = goal - last
    if limit:
        delta = min(max(delta, -limit), limit)
    return last + delta


def clamp(last, goal, limit):
    return (clamp_axis(last[0], goal[0], limit), clamp_axis(last[1], goal[1], limit))


@dataclass
class Emission:
    codes: list
    lead_in: int
    steps: int
    flyback: int
    t0: tuple
    start: tuple


def emit(cfg, start):
    """Code pairs of one field, in order: lead-in, steps, flyback."""
    limit = cfg.slew_limit & 0xFFFF
    t0 = target(cfg, 0)
    codes = []
    code = start
    while True:
        code = clamp(code, t0, limit)
        codes.append(code)
        if code == t0:
            break
    lead_in = len(codes)
    for n in range(cfg.step_count):
        code = clamp(code, target(cfg, n), limit)
        codes.append(code)
    flyback_start = len(codes)
    while True:
        code = clamp(code, t0, limit)
        codes.append(code)
        if code == t0:
            break
    return Emission(codes, lead_in, cfg.step_count, len(codes) - flyback_start, t0, start)


def port_code(emission, index):
    """Code on the deflection ports for emission index (before or after the field it holds)."""
    if index < 0:
        return emission.start
    if index >= len(emission.codes):
        return emission.codes[-1]
    return emission.codes[index]


def paired_entries(cfg, emission):
    """Sample FIFO entries of the field, end entry excluded."""
    entries = []
    delay = cfg.pair_delay & 0x1F
    for n in range(emission.steps):
        step_index = emission.lead_in + n
        seen = port_code(emission, step_index + delay - 5)
        if detector_valid(cfg.valid_mode, cfg.blank, seen):
            entries.append((emission.codes[step_index], specimen(*seen)))
    return entries


# kernel unit and accumulators

def kernel_rows(cfg, x, y):
    """Yield (bank, address, weight, enable) for each of the four rows."""
    ix = x >> 10
    iy = y >> 10
    px = ((x & 0x3FF) * KERNEL_PHASES) >> 10
    py = ((y & 0x3FF) * KERNEL_PHASES) >> 10
    wx = unpack_taps(cfg.kernel_x[px])
    wy = unpack_taps(cfg.kernel_y[py])
    for r in range(4):
        row = iy - 1 + r
        taps = []
        for t in range(4):
            col = ix - 1 + t
            enable = 0 <= row < SIDE and 0 <= col < SIDE
            taps.append((col % 4, (row * 16 + (col >> 2)) & 0x3FF, wx[t] * wy[r], enable, row, col))
        yield taps


@dataclass
class Sums:
    weight: list
    value: list
    weight_saturated: bool
    value_saturated: list


def accumulate(cfg, entries):
    weight = [0] * PIXELS
    value = [[0] * PIXELS for _ in range(4)]
    weight_saturated = False
    value_saturated = [False] * 4
    for (x, y), samples in entries:
        for taps in kernel_rows(cfg, x, y):
            for bank, address, w, enable, row, col in taps:
                if not enable:
                    continue
                pixel = row * SIDE + col
                total = weight[pixel] + w
                if total > SUM_MAX:
                    total = SUM_MAX
                    weight_saturated = True
                weight[pixel] = total
                for c in range(4):
                    total = value[c][pixel] + ((samples[c] * w) >> 12)
                    if total > SUM_MAX:
                        total = SUM_MAX
                        value_saturated[c] = True
                    value[c][pixel] = total
    return Sums(weight, value, weight_saturated, value_saturated)


def reciprocal(w):
    if w == 0:
        return 0, 36
    lead = 32 - w.bit_length()
    top = ((w << lead) & SUM_MAX) >> 16
    return (1 << 32) // top, 36 - lead


def normalize(v, r, s):
    return min((v * r + (1 << (s - 1))) >> s, 0xFFFF)


def drain(sums):
    """Beats in raster order, all four lanes filled."""
    beats = []
    for pixel in range(PIXELS):
        r, s = reciprocal(sums.weight[pixel])
        beat = 0
        for c in range(4):
            beat |= normalize(sums.value[c][pixel], r, s) << (16 * c)
        beats.append(beat)
    return beats


@dataclass
class FieldResult:
    emission: Emission
    entries: list
    sums: Sums
    beats: list

    def status_bits(self, lanes=0xF):
        bits = 0x20 if self.sums.weight_saturated else 0
        for c in range(4):
            if self.sums.value_saturated[c] and lanes >> c & 1:
                bits |= 1 << (8 + c)
        return bits


def run_field(cfg, start=RESET_CODE):
    emission = emit(cfg, start)
    entries = paired_entries(cfg, emission)
    sums = accumulate(cfg, entries)
    return FieldResult(emission, entries, sums, drain(sums))


def mask_lanes(beat, lanes):
    mask = 0
    for c in range(4):
        if lanes >> c & 1:
            mask |= 0xFFFF << (16 * c)
    return beat & mask


# kernels

def kernel_bspline():
    words = []
    for p in range(KERNEL_PHASES):
        f = (p + 0.5) / KERNEL_PHASES
        taps = []
        for d in (1 + f, f, 1 - f, 2 - f):
            if d < 1:
                b = 2 / 3 - d * d + d ** 3 / 2
            elif d < 2:
                b = (2 - d) ** 3 / 6
            else:
                b = 0.0
            taps.append(min(255, round(b * 1.5 * 255)))
        words.append(pack_taps(taps))
    return words


def kernel_triangle(tail=0):
    words = []
    for p in range(KERNEL_PHASES):
        f = p / KERNEL_PHASES
        taps = [tail, round(255 * (1 - f)), round(255 * f), tail]
        words.append(pack_taps(taps))
    return words


def kernel_gauss(sigma):
    words = []
    for p in range(KERNEL_PHASES):
        f = (p + 0.5) / KERNEL_PHASES
        taps = [min(255, round(255 * math.exp(-d * d / (2 * sigma * sigma)))) for d in (1 + f, f, 1 - f, 2 - f)]
        words.append(pack_taps(taps))
    return words


# self-tests

def selftest():
    import random
    rng = random.Random(7)

    worst = 0
    for _ in range(20000):
        m = rng.randrange(0, 1 << 16)
        a = rng.randrange(0, 1 << 16)
        x, y = cordic(m, a)
        mm = min(m, MAGNITUDE_MAX)
        theta = 2 * math.pi * a / 65536
        worst = max(worst, abs(x - CORDIC_GAIN * mm * math.cos(theta)), abs(y - CORDIC_GAIN * mm * math.sin(theta)))
        assert -32767 <= x <= 32767 and -32767 <= y <= 32767
    assert worst < 8, worst
    for a in (0, 0x4000, 0x8000, 0xC000, 0x2000, 0x1FFF, 0xE000, 0xFFFF):
        x, y = cordic(MAGNITUDE_MAX, a)
        assert abs(x) <= 32767 and abs(y) <= 32767

    # one sample comes back within one code where the weight is at least 4096,
    # and within 4096 / w + 1 codes below that, because V is truncated
    kernel = kernel_bspline()
    for _ in range(60):
        cfg = FieldConfig(kernel_x=kernel, kernel_y=kernel_gauss(0.7))
        x = rng.randrange(1024, 63 * 1024)
        y = rng.randrange(1024, 63 * 1024)
        samples = [rng.randrange(0, 65536) for _ in range(4)]
        sums = accumulate(cfg, [((x, y), samples)])
        beats = drain(sums)
        hit = 0
        for pixel in range(PIXELS):
            if sums.weight[pixel]:
                hit += 1
                w = sums.weight[pixel]
                bound = 1 if w >= 4096 else 4096 // w + 1
                for c in range(4):
                    assert abs((beats[pixel] >> (16 * c) & 0xFFFF) - samples[c]) <= bound
            else:
                assert beats[pixel] == 0
        assert hit > 0

    # every table word is reached, each by an equal share of the fractions
    phases = [(fraction * KERNEL_PHASES) >> 10 for fraction in range(1024)]
    assert 8 <= KERNEL_PHASES <= 24
    assert set(phases) == set(range(KERNEL_PHASES))
    assert max(phases.count(p) for p in range(KERNEL_PHASES)) - min(phases.count(p) for p in range(KERNEL_PHASES)) <= 1
    for words in (kernel_bspline(), kernel_triangle(), kernel_gauss(0.7)):
        assert len(words) == KERNEL_PHASES

    # reciprocal range and exactness against division
    for _ in range(20000):
        w = rng.randrange(1, 1 << 32)
        r, s = reciprocal(w)
        assert 65537 <= r <= 131072 and 4 <= s <= 36
        v = rng.randrange(0, 1 << 32)
        assert abs(normalize(v, r, s) - min(round(v * 4096 / w), 65535)) <= max(2, v * 4096 / w / 30000)

    # product and saturation bounds
    assert (65535 * 65025) >> 12 == 1040384 < 1 << 20
    cfg = FieldConfig(step_count=4400, center=(0xFC00, 0x0000), kernel_x=kernel_triangle(), kernel_y=kernel_triangle())
    result = run_field(cfg)
    assert result.sums.value_saturated[1] and not result.sums.weight_saturated

    # slew clamp and field sequence
    cfg = FieldConfig(step_count=50, slew_limit=700, b_start=4000 << 8, a_step=0x30000, kernel_x=kernel, kernel_y=kernel)
    emission = emit(cfg, RESET_CODE)
    last = RESET_CODE
    for code in emission.codes:
        assert abs(code[0] - last[0]) <= 700 and abs(code[1] - last[1]) <= 700
        last = code
    assert emission.codes[emission.lead_in] == emission.t0 == emission.codes[-1]
    assert len(emission.codes) == emission.lead_in + emission.steps + emission.flyback
    empty = emit(FieldConfig(step_count=0), RESET_CODE)
    assert empty.steps == 0 and empty.flyback == 1 and empty.lead_in == 1
    print("grd_model selftest passed, cordic worst error %.2f codes" % worst)


if __name__ == "__main__":
    selftest()
