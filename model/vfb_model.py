import math
from dataclasses import dataclass, field

SAMPLES = 256
COLUMNS = 32
PARTITIONS = 4
CHANNELS_PER_PARTITION = 8
CHANNELS = PARTITIONS * CHANNELS_PER_PARTITION
APOD_ENTRIES = 32
PHASE_STEPS = 1024
MAXIMUM_PIXELS = 2048
ARCTANGENT_ITERATIONS = 16

TOP_ID = 0x5646_0000
PARTITION_ID = 0x5646_0100
MISR_FEEDBACK = 0x0040_0007
MARCH_DEPTH = 1024


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bit_length(value):
    return (value if value >= 0 else -value - 1).bit_length()


def isqrt(value):
    return math.isqrt(value)


COSINE = [round(32767 * math.cos(2 * math.pi * phase / PHASE_STEPS)) for phase in range(PHASE_STEPS)]
SINE = [round(32767 * math.sin(2 * math.pi * phase / PHASE_STEPS)) for phase in range(PHASE_STEPS)]
ARCTANGENT_STEPS = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(ARCTANGENT_ITERATIONS)]


@dataclass
class Partition:
    channel_x: list = field(default_factory=lambda: [0] * CHANNELS_PER_PARTITION)
    demod: int = 0
    peak_offset: int = 0
    apod_shift: int = 0
    apod_table: list = field(default_factory=lambda: [0] * APOD_ENTRIES)

    def weight(self, distance):
        index = distance >> self.apod_shift
        return self.apod_table[index] if index < APOD_ENTRIES else 0


@dataclass
class Top:
    ensemble: int = 8
    aperture: int = 0xF
    line_shift: int = 0
    x0: int = 0
    z0: int = 0
    x_step: int = 0
    z_step: int = 0
    cos_theta: int = 0x4000
    sin_theta: int = 0
    delay_offset: int = 0
    rows: int = 0
    skip: int = 0

    @property
    def pixels(self):
        return COLUMNS * (self.rows or 64)


@dataclass
class Pixel:
    index: int
    x: int
    z: int
    tx_delay: int


@dataclass
class Tap:
    channel: int
    tau: int
    sample: int
    cosine: int
    sine: int
    even: int
    odd: int
    even_coefficient: tuple
    odd_coefficient: tuple


def pixel(top, index):
    x = wrap(top.x0 + (index % COLUMNS) * top.x_step, 16)
    z = wrap(top.z0 + (index // COLUMNS) * top.z_step, 16)
    tx_delay = wrap(((z * top.cos_theta + x * top.sin_theta) >> 14) - top.delay_offset, 18)
    return Pixel(index, x, z, tx_delay)


def channel_delay(channel_x, position):
    dx = channel_x - position.x
    r = isqrt(position.z * position.z + dx * dx)
    return dx, position.tx_delay + r


def channel_tap(partition, channel, position):
    dx, tau = channel_delay(partition.channel_x[channel], position)
    sample = (tau + 32) >> 6
    if not 0 <= sample < SAMPLES:
        return None

    phase = ((tau * partition.demod) >> 12) % PHASE_STEPS

    h1 = partition.weight(abs(dx - partition.peak_offset))
    h2 = partition.weight(abs(dx + partition.peak_offset))
    cosine, sine = COSINE[phase], SINE[phase]
    even, odd = h1 + h2, h1 - h2
    return Tap(channel, tau, sample, cosine, sine, even, odd,
               combine(even, cosine, sine), combine(odd, cosine, sine))


def combine(weight, cosine, sine):
    return (weight * cosine + 1024) >> 11, (weight * sine + 1024) >> 11


def weigh(in_phase, quadrature, coefficient):
    re, im = coefficient
    return (in_phase * re - quadrature * im + 8192) >> 14, (in_phase * im + quadrature * re + 8192) >> 14


def partial_sums(taps, window, first_channel):
    left_i = left_q = right_i = right_q = 0
    for tap in taps:
        in_phase, quadrature = window[tap.sample][first_channel + tap.channel]
        term_i, term_q = weigh(in_phase, quadrature, tap.even_coefficient)
        left_i += term_i
        left_q += term_q
        term_i, term_q = weigh(in_phase, quadrature, tap.odd_coefficient)
        right_i += term_i
        right_q += term_q
    return tuple(wrap(value, 24) for value in (left_i, left_q, right_i, right_q))


def arctangent(re, im):
    m = max(bit_length(re), bit_length(im))
    k = max(0, m - 22)
    re >>= k
    im >>= k

    theta = 0
    if re < 0:
        re, im = -re, -im
        theta = -32768

    for i in range(ARCTANGENT_ITERATIONS):
        if im >= 0:
            re, im = re + (im >> i), im - (re >> i)
            theta += ARCTANGENT_STEPS[i]
        else:
            re, im = re - (im >> i), im + (re >> i)
            theta -= ARCTANGENT_STEPS[i]
        re, im = wrap(re, 26), wrap(im, 26)
    return wrap(theta, 16), m


def correlate(sum_re, sum_im, line, previous):
    re = line[0] * previous[0] + line[1] * previous[1]
    im = line[1] * previous[0] - line[0] * previous[1]
    return wrap(sum_re + re, 48), wrap(sum_im + im, 48)


def result_word(index, sums, dropped):
    theta1, m1 = arctangent(sums[0], sums[1])
    theta2, _ = arctangent(sums[2], sums[3])
    axial = wrap(theta1 + theta2, 16) >> 1
    lateral = wrap(theta1 - theta2, 16) >> 1
    magnitude = min(15, m1 >> 2)
    return (magnitude << 44) | (int(dropped) << 43) | (index << 32) | ((lateral & 0xFFFF) << 16) | (axial & 0xFFFF)


def result_fields(word):
    return {
        "axial": wrap(word & 0xFFFF, 16),
        "lateral": wrap((word >> 16) & 0xFFFF, 16),
        "pixel": (word >> 32) & 0x7FF,
        "dropped": (word >> 43) & 1,
        "magnitude": (word >> 44) & 0xF,
    }


class Beamformer:
    def __init__(self, top, partitions):
        self.partitions = partitions
        self.configure(top)
        self.emission = 0
        self.saturated = 0
        self.lines = [None] * MAXIMUM_PIXELS
        self.sums = [None] * MAXIMUM_PIXELS

    def configure(self, top):
        self.top = top
        self.positions = [pixel(top, index) for index in range(top.pixels)]
        self.taps = []
        for position in self.positions:
            per_partition = []
            for partition in self.partitions:
                taps = (channel_tap(partition, c, position) for c in range(CHANNELS_PER_PARTITION))
                per_partition.append([tap for tap in taps if tap is not None])
            self.taps.append(per_partition)

    def arm(self):
        self.emission = 0

    def quadrature_lines(self, index, window):
        even = [0, 0]
        odd = [0, 0]
        for s, taps in enumerate(self.taps[index]):
            if not (self.top.aperture >> s) & 1:
                continue
            left_i, left_q, right_i, right_q = partial_sums(taps, window, s * CHANNELS_PER_PARTITION)
            even = [even[0] + left_i, even[1] + left_q]
            odd = [odd[0] + right_i, odd[1] + right_q]
        even = [wrap(value, 26) for value in even]
        odd = [wrap(value, 26) for value in odd]

        lines = []
        for combined in ([e + o for e, o in zip(even, odd)], [e - o for e, o in zip(even, odd)]):
            for value in combined:
                shifted = value >> self.top.line_shift
                limited = saturate(shifted, 16)
                self.saturated += limited != shifted
                lines.append(limited)
        return (lines[0], lines[1]), (lines[2], lines[3])

    def emit(self, window, dropped=False):
        ensemble = self.top.ensemble
        results = []
        for index in range(self.top.pixels):
            r1, r2 = self.quadrature_lines(index, window)
            if self.emission == 0:
                self.sums[index] = (0, 0, 0, 0)
            else:
                previous1, previous2 = self.lines[index]
                sums = self.sums[index]
                self.sums[index] = correlate(sums[0], sums[1], r1, previous1) + correlate(sums[2], sums[3], r2, previous2)
            self.lines[index] = (r1, r2)

            if self.emission == ensemble - 1:
                results.append(result_word(index, self.sums[index], dropped))

        self.emission = (self.emission + 1) % ensemble
        return results


def misr_step(state, word):
    feedback = MISR_FEEDBACK if (state >> 31) & 1 else 0
    return ((state << 1) ^ feedback ^ word) & 0xFFFF_FFFF


MARCH_C_MINUS = [
    (True, [("w", 0)]),
    (True, [("r", 0), ("w", 1)]),
    (True, [("r", 1), ("w", 0)]),
    (False, [("r", 0), ("w", 1)]),
    (False, [("r", 1), ("w", 0)]),
    (True, [("r", 0)]),
]


def march_signature(macros, width, dead_rows=(), dead_macros=()):
    # a macro that is never written keeps reading zeros, the content a fresh model holds
    memory = [[0] * MARCH_DEPTH for _ in range(macros)]
    ones = (1 << width) - 1
    dead_rows = set(dead_rows)
    state = 0

    for ascending, operations in MARCH_C_MINUS:
        addresses = range(MARCH_DEPTH) if ascending else range(MARCH_DEPTH - 1, -1, -1)
        for address in addresses:
            for operation, value in operations:
                pattern = ones if value else 0
                if operation == "w":
                    for macro in range(macros):
                        if macro not in dead_macros:
                            memory[macro][address] = pattern
                    continue
                for macro in range(macros):
                    data = 0 if (macro, address) in dead_rows else memory[macro][address]
                    for word in range(width // 32):
                        state = misr_step(state, (data >> (32 * word)) & 0xFFFF_FFFF)
    return state


def top_signature(dead_rows=(), dead_macros=()):
    return march_signature(8, 64, dead_rows, dead_macros)


def partition_signature(dead_rows=(), dead_macros=()):
    return march_signature(2, 32, dead_rows, dead_macros)
