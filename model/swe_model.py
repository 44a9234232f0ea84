import numpy as np

POSITIONS = 32
TIMES = 128
SPEEDS = 64
RESULT_BEATS = 68

CHECK_PATTERN = 0x0A53C96
TYPE_SLOPE = 0x1
TYPE_RANGE = 0x2
TYPE_DISPLACEMENT = 0x3
PAYLOAD_BEATS = {TYPE_SLOPE: 32, TYPE_RANGE: 1, TYPE_DISPLACEMENT: 2048}

STATUS_HEADER_ERROR = 1 << 16
STATUS_LENGTH_ERROR = 1 << 17
STATUS_RANGE_ERROR = 1 << 18
STATUS_NO_SLOPE_TABLE = 1 << 19

# Edges from the last displacement beat to out_valid, 16 lanes
CYCLES_PER_START_TIME = 2 * SPEEDS
LATENCY_INTERIOR = 35
LATENCY_EDGE = 24                  # no parabola is fitted at speeds 0 and 63


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def header(packet_type, pattern=CHECK_PATTERN):
    return ((packet_type & 0xF) << 28) | (pattern & 0x0FFFFFFF)


# LANE VALUES

def lane_values(samples, slopes, start_times):
    """Interpolated lane values w, shape (speeds, start times, positions).

    samples is (32, 128) of signed sample values, slopes the raw signed
    entries S(v) and start_times the t0 values to evaluate.
    """
    padded = np.zeros((POSITIONS, TIMES + 1), dtype=np.int64)
    padded[:, :TIMES] = np.asarray(samples, dtype=np.int64)
    slope = np.asarray(slopes, dtype=np.int64)[:, None, None]
    start = np.asarray(start_times, dtype=np.int64)[None, :, None]
    position = np.arange(POSITIONS, dtype=np.int64)[None, None, :]

    time = 64 * start + slope * position
    sample_index = time >> 6
    fraction = time & 63
    inside = (sample_index >= 0) & (sample_index <= TIMES - 1)
    clipped = np.clip(sample_index, 0, TIMES - 1)

    position_index = np.broadcast_to(position, clipped.shape)
    first = padded[position_index, clipped]
    second = padded[position_index, clipped + 1]
    return np.where(inside, 64 * first + fraction * (second - first), 0)


# LINE SUMS

def line_sum_exact(values):
    return np.asarray(values, dtype=np.int64).sum(axis=-1) >> 6


def line_sum_phased(values, lanes):
    """Line sum as the adder tree forms it, one phase of `lanes` positions at a time.

    Phase c covers positions lane + lanes * c. The six fraction bits left by
    each phase are added into the next phase, and only the integer part is
    passed on to the running maximum.
    """
    if lanes == 32:
        return line_sum_rows(values)
    if lanes not in (8, 16):
        raise ValueError(f"lanes must be 8, 16 or 32, not {lanes}")
    values = np.asarray(values, dtype=np.int64)
    total = np.zeros(values.shape[:-1], dtype=np.int64)
    carry = np.zeros(values.shape[:-1], dtype=np.int64)
    for phase in range(POSITIONS // lanes):
        partial = values[..., phase * lanes:(phase + 1) * lanes].sum(axis=-1) + carry
        total = total + (partial >> 6)
        carry = partial & 63
    return total


def line_sum_truncated_per_phase(values, lanes):
    """Line sum with the fraction dropped in every phase, which the design must not do."""
    values = np.asarray(values, dtype=np.int64)
    total = np.zeros(values.shape[:-1], dtype=np.int64)
    for phase in range(POSITIONS // lanes):
        total = total + (values[..., phase * lanes:(phase + 1) * lanes].sum(axis=-1) >> 6)
    return total


# Rows of the double-rate derivative at 32 lanes: banks 0 to 7 in the south row serve
# positions 0 to 7 and 16 to 23, banks 8 to 15 in the north row positions 8 to 15 and 24 to 31.
SOUTH_POSITIONS = list(range(0, 8)) + list(range(16, 24))
NORTH_POSITIONS = list(range(8, 16)) + list(range(24, 32))


def line_sum_rows(values):
    """Line sum of one phase at 32 lanes, as the two row trees form it.

    The south root passes its integer part and puts its six fraction bits into the
    north root in the same cycle. The running maximum adds the two integer parts.
    """
    values = np.asarray(values, dtype=np.int64)
    south = values[..., SOUTH_POSITIONS].sum(axis=-1)
    north = values[..., NORTH_POSITIONS].sum(axis=-1) + (south & 63)
    return (south >> 6) + (north >> 6)


def line_sum_truncated_per_row(values):
    """Line sum with each row's fraction dropped, which the derivative must not do."""
    values = np.asarray(values, dtype=np.int64)
    return (values[..., SOUTH_POSITIONS].sum(axis=-1) >> 6) + (values[..., NORTH_POSITIONS].sum(axis=-1) >> 6)


# PROFILE AND PEAK

def profile(line_sums, first_start):
    """Per-speed maximum and its start time, the earliest start time on equal sums."""
    maxima = line_sums.max(axis=1)
    starts = line_sums.argmax(axis=1) + first_start
    return [int(value) for value in maxima], [int(value) for value in starts]


def best_speed(maxima):
    best = 0
    for speed, value in enumerate(maxima):
        if value > maxima[best]:
            best = speed
    return best


def refined_index(maxima, speed):
    if speed == 0 or speed == SPEEDS - 1:
        return 256 * speed
    left = maxima[speed - 1]
    centre = maxima[speed]
    right = maxima[speed + 1]
    denominator = 2 * centre - left - right
    assert denominator >= 1
    quotient = (128 * abs(left - right)) // denominator
    delta = quotient if right - left >= 0 else -quotient
    return 256 * speed + delta


def process_cycles(first_start, last_start, speed, lanes=16):
    """Edges from the transfer of the last displacement beat to out_valid, with no result waiting.

    The derivative at 32 lanes issues one line a cycle with the base's latencies.
    """
    if lanes not in (16, 32):
        return None
    latency = LATENCY_EDGE if speed in (0, SPEEDS - 1) else LATENCY_INTERIOR
    return CYCLES_PER_START_TIME * 16 // lanes * (last_start - first_start + 1) + latency


def entry_word(maximum, start):
    assert -(1 << 20) <= maximum < (1 << 20)
    assert 0 <= start < TIMES
    return (maximum & 0xFFFFFF) | (start << 24)


# REGION

def process_region(samples, slopes, first_start, last_start, lanes=16):
    """Profile maxima, start times, best speed and refined index of one region."""
    start_times = np.arange(first_start, last_start + 1)
    values = lane_values(samples, slopes, start_times)
    sums = line_sum_phased(values, lanes)
    assert np.array_equal(sums, line_sum_exact(values))
    assert sums.min() >= -(1 << 20) and sums.max() < (1 << 20)
    maxima, starts = profile(sums, first_start)
    speed = best_speed(maxima)
    return maxima, starts, speed, refined_index(maxima, speed)


class SweRadon:
    """Packet-level model of swe_radon, one result packet per processed region."""

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.slopes = [0] * SPEEDS
        self.samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
        self.reset()

    def reset(self):
        self.state = "header"
        self.packet_type = None
        self.payload = []
        self.errors = 0
        self.region_count = 0
        self.slope_table_loaded = False
        self.first_start = 0
        self.last_start = TIMES - 1
        self.cycles = None

    def run(self, events):
        """Result beats (data, last) for events ("beat", data, last) and ("reset",)."""
        for event in events:
            if event[0] == "beat":
                yield from self.beat(event[1], event[2])
            elif event[0] == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown event {event!r}")

    def beat(self, data, last):
        data &= 0xFFFFFFFF
        last = bool(last)

        if self.state == "discard":
            if last:
                self.state = "header"
            return []

        if self.state == "header":
            packet_type = data >> 28
            if packet_type not in PAYLOAD_BEATS or (data & 0x0FFFFFFF) != CHECK_PATTERN:
                self.errors |= STATUS_HEADER_ERROR
                self.state = "header" if last else "discard"
            elif last:
                self.errors |= STATUS_LENGTH_ERROR
            else:
                self.state = "payload"
                self.packet_type = packet_type
                self.payload = []
            return []

        self.payload.append(data)
        expected = PAYLOAD_BEATS[self.packet_type]
        if len(self.payload) < expected:
            if last:
                self.errors |= STATUS_LENGTH_ERROR
                self.state = "header"
            return []
        if not last:
            self.errors |= STATUS_LENGTH_ERROR
            self.state = "discard"
            return []
        self.state = "header"
        return self.complete(self.packet_type, self.payload)

    def complete(self, packet_type, payload):
        if packet_type == TYPE_SLOPE:
            slopes = []
            for word in payload:
                slopes.append(to_signed(word, 16))
                slopes.append(to_signed(word >> 16, 16))
            self.slopes = slopes
            self.slope_table_loaded = True
            return []

        if packet_type == TYPE_RANGE:
            first = payload[0] & 0x7F
            last = (payload[0] >> 16) & 0x7F
            if first <= last:
                self.first_start = first
                self.last_start = last
            else:
                self.errors |= STATUS_RANGE_ERROR
            return []

        samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
        for index, word in enumerate(payload):
            time = index // 16
            pair = index % 16
            samples[2 * pair, time] = to_signed(word, 16)
            samples[2 * pair + 1, time] = to_signed(word >> 16, 16)
        self.samples = samples
        return self.result()

    def result(self):
        maxima, starts, speed, refined = process_region(
            self.samples, self.slopes, self.first_start, self.last_start, self.lanes)

        self.region_count = (self.region_count + 1) & 0xFFFF
        status = self.region_count | self.errors
        if not self.slope_table_loaded:
            status |= STATUS_NO_SLOPE_TABLE
        self.errors = 0
        self.cycles = process_cycles(self.first_start, self.last_start, speed, self.lanes)

        words = [status, speed, refined & 0x3FFF, entry_word(maxima[speed], starts[speed])]
        words += [entry_word(maxima[v], starts[v]) for v in range(SPEEDS)]
        assert len(words) == RESULT_BEATS
        return [(word, index == RESULT_BEATS - 1) for index, word in enumerate(words)]


# PACKET BUILDERS

def slope_packet(slopes):
    assert len(slopes) == SPEEDS
    beats = [header(TYPE_SLOPE)]
    for k in range(SPEEDS // 2):
        beats.append((slopes[2 * k] & 0xFFFF) | ((slopes[2 * k + 1] & 0xFFFF) << 16))
    return [(word, index == len(beats) - 1) for index, word in enumerate(beats)]


def range_packet(first, last, unused=0):
    word = (first & 0x7F) | ((last & 0x7F) << 16) | (unused & 0xFF80FF80)
    return [(header(TYPE_RANGE), False), (word, True)]


def displacement_packet(samples):
    samples = np.asarray(samples)
    assert samples.shape == (POSITIONS, TIMES)
    beats = [header(TYPE_DISPLACEMENT)]
    for index in range(2048):
        time = index // 16
        pair = index % 16
        low = int(samples[2 * pair, time]) & 0xFFFF
        high = int(samples[2 * pair + 1, time]) & 0xFFFF
        beats.append(low | (high << 16))
    return [(word, index == len(beats) - 1) for index, word in enumerate(beats)]
