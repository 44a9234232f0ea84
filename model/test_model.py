import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from swe_model import (  # noqa: E402
    POSITIONS, SPEEDS, TIMES,
    STATUS_HEADER_ERROR, STATUS_LENGTH_ERROR, STATUS_NO_SLOPE_TABLE, STATUS_RANGE_ERROR,
    TYPE_DISPLACEMENT, TYPE_RANGE, TYPE_SLOPE,
    SweRadon, best_speed, displacement_packet, entry_word, header, lane_values,
    line_sum_exact, line_sum_phased, line_sum_truncated_per_phase, line_sum_truncated_per_row, process_cycles,
    process_region, profile, range_packet, refined_index, slope_packet,
)

TABLE = [40 + v for v in range(SPEEDS)]
OTHER_TABLE = [200 - 2 * v for v in range(SPEEDS)]
FIRST, LAST = 20, 27


def pulse_samples(seed):
    rng = random.Random(seed)
    samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
    for x in range(POSITIONS):
        for t in range(TIMES):
            samples[x, t] = rng.randint(-50, 50)
        centre = 22 + (TABLE[30] / 64.0) * x
        for t in range(int(centre) - 2, int(centre) + 3):
            samples[x, t] += 1000
    return samples


SAMPLES = pulse_samples(1)


def beats(packets):
    return [("beat", data, last) for data, last in packets]


def results_of(events, model=None):
    model = model or SweRadon()
    output = list(model.run(events))
    assert len(output) % 68 == 0
    return [output[index:index + 68] for index in range(0, len(output), 68)]


def status(result):
    return result[0][0]


def good_config():
    return beats(slope_packet(TABLE) + range_packet(FIRST, LAST))


def good_region(samples=SAMPLES):
    return beats(displacement_packet(samples))


def reference_result():
    return results_of(good_config() + good_region())[0]


# LINE SUMS

def test_small_line_sum_by_hand():
    samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
    samples[0, 2] = 100
    samples[1, 3] = 10
    samples[1, 4] = 21
    samples[2, 5] = -7
    values = lane_values(samples, [96], [2])[0, 0]
    assert list(values[:3]) == [6400, 992, -448]
    assert not values[3:].any()
    assert line_sum_exact(values) == 108

    samples[0, 2] = -100
    assert line_sum_exact(lane_values(samples, [96], [2])[0, 0]) == -92

    maxima, starts, _, _ = process_region(samples, [96] * SPEEDS, 2, 2)
    assert maxima == [-92] * SPEEDS and starts == [2] * SPEEDS


def test_last_sample_interpolates_toward_zero():
    samples = np.zeros((POSITIONS, TIMES), dtype=np.int64)
    samples[1, 127] = 10
    values = lane_values(samples, [32], [127])[0, 0]
    assert values[1] == 320
    assert line_sum_exact(values) == 5

    values = lane_values(samples, [-64], [0])[0, 0]
    assert not values.any()


def test_r2_lanes_16():
    values = np.zeros(POSITIONS, dtype=np.int64)
    values[1] = 32
    values[17] = 32
    assert line_sum_exact(values) == 1
    assert line_sum_phased(values, 16) == 1
    assert line_sum_truncated_per_phase(values, 16) == 0

    values = -values
    assert line_sum_exact(values) == -1
    assert line_sum_phased(values, 16) == -1
    assert line_sum_truncated_per_phase(values, 16) == -2


def test_r2_lanes_8():
    values = np.zeros(POSITIONS, dtype=np.int64)
    values[1] = 32
    values[9] = 32
    assert line_sum_phased(values, 8) == 1
    assert line_sum_truncated_per_phase(values, 16) == 1
    assert line_sum_truncated_per_phase(values, 8) == 0

    values = np.zeros(POSITIONS, dtype=np.int64)
    values[1] = 32
    values[17] = 16
    values[25] = 16
    assert line_sum_phased(values, 8) == 1
    assert line_sum_truncated_per_phase(values, 8) == 0


def test_phased_sum_equals_exact_on_a_region():
    rng = np.random.default_rng(5)
    samples = rng.integers(-32768, 32768, (POSITIONS, TIMES))
    slopes = rng.integers(-300, 300, SPEEDS)
    values = lane_values(samples, slopes, range(TIMES))
    exact = line_sum_exact(values)
    for lanes in (16, 8):
        assert np.array_equal(line_sum_phased(values, lanes), exact)
        assert not np.array_equal(line_sum_truncated_per_phase(values, lanes), exact)
    assert process_region(samples, slopes, 0, 127, 8) == process_region(samples, slopes, 0, 127, 16)


def test_rows_at_32_lanes():
    for position in range(1, POSITIONS):
        values = np.zeros(POSITIONS, dtype=np.int64)
        values[0] = 32
        values[position] = 32
        same_row = position < 8 or 16 <= position < 24
        assert line_sum_phased(values, 32) == 1
        assert line_sum_truncated_per_row(values) == (1 if same_row else 0)

    values = np.zeros(POSITIONS, dtype=np.int64)
    values[3] = -32
    values[27] = -32
    assert line_sum_exact(values) == -1
    assert line_sum_phased(values, 32) == -1
    assert line_sum_truncated_per_row(values) == -2

    values[3] = -63
    values[27] = 62
    assert line_sum_phased(values, 32) == line_sum_exact(values)


def test_rows_equal_exact_on_a_region():
    rng = np.random.default_rng(6)
    samples = rng.integers(-32768, 32768, (POSITIONS, TIMES))
    slopes = rng.integers(-300, 300, SPEEDS)
    values = lane_values(samples, slopes, range(TIMES))
    exact = line_sum_exact(values)
    assert np.array_equal(line_sum_phased(values, 32), exact)
    assert not np.array_equal(line_sum_truncated_per_row(values), exact)
    assert process_region(samples, slopes, 0, 127, 32) == process_region(samples, slopes, 0, 127, 16)


def test_malformed_probes_would_show():
    reference = reference_result()
    other_table = results_of(beats(slope_packet(OTHER_TABLE) + range_packet(FIRST, LAST)) + good_region())[0]
    other_range = results_of(beats(slope_packet(TABLE) + range_packet(0, 3)) + good_region())[0]
    assert other_table[1:] != reference[1:]
    assert other_range[1:] != reference[1:]


# PROFILE AND PEAK

def test_r4_equal_negative_lines():
    samples = np.full((POSITIONS, TIMES), -32768, dtype=np.int64)
    events = beats(slope_packet([0] * SPEEDS) + range_packet(50, 53)) + good_region(samples)
    result = results_of(events)[0]
    assert result[1][0] == 0 and result[2][0] == 0
    for data, _ in result[3:]:
        assert data == 0x32F00000


def test_tie_rules():
    assert best_speed([5, 7, 7, 3]) == 1
    assert best_speed([-4, -4]) == 0
    maxima, starts = profile(np.array([[3, 5, 5, 1], [2, 2, 2, 2]]), 10)
    assert maxima == [5, 2] and starts == [11, 10]


def test_refinement_by_hand():
    maxima = [0] * SPEEDS
    maxima[4:7] = [10, 20, 16]
    assert refined_index(maxima, 5) == 1280 + 54
    maxima[4:7] = [16, 20, 10]
    assert refined_index(maxima, 5) == 1280 - 54
    maxima[6:9] = [-100, -40, -70]
    assert refined_index(maxima, 7) == 1792 + 42
    maxima[0:3] = [0, 10, 10]
    assert refined_index(maxima, 1) == 256 + 128


def test_edge_speeds():
    maxima = list(range(SPEEDS))
    assert refined_index(maxima, 63) == 16128
    assert refined_index(maxima[::-1], 0) == 0

    samples = np.full((POSITIONS, TIMES), 100, dtype=np.int64)
    for speed in (0, 63):
        slopes = [640] * SPEEDS
        slopes[speed] = 0
        events = beats(slope_packet(slopes) + range_packet(0, 3)) + good_region(samples)
        result = results_of(events)[0]
        assert result[1][0] == speed
        assert result[2][0] == 256 * speed
        assert result[3][0] == entry_word(3200, 0)


# RESULT PACKET

def test_result_packet_layout():
    result = reference_result()
    maxima, starts, speed, refined = process_region(SAMPLES, TABLE, FIRST, LAST)
    assert 1 <= speed <= 62
    assert [last for _, last in result] == [False] * 67 + [True]
    assert status(result) == 1
    assert result[1][0] == speed and result[2][0] == refined
    assert result[3][0] == entry_word(maxima[speed], starts[speed])
    assert [data for data, _ in result[4:]] == [entry_word(m, s) for m, s in zip(maxima, starts)]
    assert all(FIRST <= s <= LAST for s in starts)


def test_region_count_wraps():
    model = SweRadon()
    results_of(good_config(), model)
    model.region_count = 0xFFFE
    results = results_of(good_region() + good_region(), model)
    assert [status(r) for r in results] == [0xFFFF, 0x0000]


def test_slope_table_flag():
    results = results_of(beats(range_packet(FIRST, LAST)) + good_region() + good_config() + good_region())
    assert status(results[0]) == STATUS_NO_SLOPE_TABLE | 1
    assert status(results[1]) == 2


def test_reset_clears_state():
    model = SweRadon()
    events = good_config() + beats([(header(0x0), True)]) + [("reset",)]
    events += beats(slope_packet(TABLE)) + good_region()
    result = results_of(events, model)[0]
    assert status(result) == 1
    full_range = process_region(SAMPLES, TABLE, 0, TIMES - 1)
    assert result[1][0] == full_range[2]
    assert result[4][0] == entry_word(full_range[0][0], full_range[1][0])


def test_reset_mid_packet_gives_header_error():
    packet = beats(displacement_packet(SAMPLES))
    events = good_config() + packet[:702] + [("reset",)] + packet[702:] + good_config() + good_region()
    results = results_of(events)
    assert len(results) == 1
    assert status(results[0]) == STATUS_HEADER_ERROR | 1


# PROCESS CYCLES

def test_process_cycles():
    assert process_cycles(0, 127, 30) == 16419 <= 16640
    assert process_cycles(0, 127, 0) == process_cycles(0, 127, 63) == 16408
    assert process_cycles(20, 20, 1) == 163 and process_cycles(20, 20, 62) == 163
    assert process_cycles(5, 12, 63) == 1048
    assert process_cycles(0, 127, 30, lanes=8) is None

    model = SweRadon()
    results_of(good_config() + good_region(), model)
    speed = process_region(SAMPLES, TABLE, FIRST, LAST)[2]
    assert 1 <= speed <= 62
    assert model.cycles == 128 * (LAST - FIRST + 1) + 35
    model.reset()
    assert model.cycles is None


def test_process_cycles_at_32_lanes():
    assert process_cycles(0, 127, 30, lanes=32) == 8227 <= 8448
    assert process_cycles(0, 127, 0, lanes=32) == process_cycles(0, 127, 63, lanes=32) == 8216
    assert process_cycles(20, 20, 1, lanes=32) == 99
    assert process_cycles(60, 67, 40, lanes=32) == 547

    model = SweRadon(lanes=32)
    results = results_of(good_config() + good_region(), model)
    assert results == results_of(good_config() + good_region())
    assert model.cycles == 64 * (LAST - FIRST + 1) + 35


# MALFORMED PACKETS

def malformed_outcome(bad_events):
    """Status of the region after the bad packet, and whether the result matches the clean one."""
    results = results_of(good_config() + bad_events + good_region() + good_region())
    assert len(results) == 2
    assert status(results[1]) == 2
    same = results[0][1:] == reference_result()[1:]
    return status(results[0]) & ~0xFFFF, same


def test_bad_types():
    for packet_type in [0x0] + list(range(0x4, 0x10)):
        assert malformed_outcome(beats([(header(packet_type), True)])) == (STATUS_HEADER_ERROR, True)
        bad = [(header(packet_type), False)] + slope_packet(OTHER_TABLE)[1:]
        assert malformed_outcome(beats(bad)) == (STATUS_HEADER_ERROR, True)


def test_bad_check_pattern():
    bad = [(header(TYPE_SLOPE, 0x0A53C97), False)] + slope_packet(OTHER_TABLE)[1:]
    assert malformed_outcome(beats(bad)) == (STATUS_HEADER_ERROR, True)
    bad = [(header(TYPE_RANGE, 0), False)] + range_packet(0, 3)[1:]
    assert malformed_outcome(beats(bad)) == (STATUS_HEADER_ERROR, True)


def test_header_with_last():
    for packet_type in (TYPE_SLOPE, TYPE_RANGE, TYPE_DISPLACEMENT):
        assert malformed_outcome(beats([(header(packet_type), True)])) == (STATUS_LENGTH_ERROR, True)


def test_early_last():
    short = slope_packet(OTHER_TABLE)[:11]
    short[-1] = (short[-1][0], True)
    assert malformed_outcome(beats(short)) == (STATUS_LENGTH_ERROR, True)

    short = displacement_packet(np.zeros((POSITIONS, TIMES), dtype=np.int64))[:1001]
    short[-1] = (short[-1][0], True)
    assert malformed_outcome(beats(short)) == (STATUS_LENGTH_ERROR, True)


def test_missing_last():
    extra = [(0x1A53C96, False), (0x2A53C96, True)]
    for packet in (slope_packet(OTHER_TABLE), range_packet(0, 3), displacement_packet(SAMPLES)):
        long = packet[:-1] + [(packet[-1][0], False)] + extra
        assert malformed_outcome(beats(long)) == (STATUS_LENGTH_ERROR, True)

    long = displacement_packet(SAMPLES)
    long = long[:-1] + [(long[-1][0], False)] + extra
    events = good_config() + beats(long)
    assert results_of(events) == []


def test_reversed_range():
    assert malformed_outcome(beats(range_packet(30, 29))) == (STATUS_RANGE_ERROR, True)
    long = range_packet(30, 29)
    long = [long[0], (long[1][0], False), (0, True)]
    assert malformed_outcome(beats(long)) == (STATUS_LENGTH_ERROR, True)


def test_range_equal_ends_and_unused_bits():
    events = beats(slope_packet(TABLE) + range_packet(FIRST, FIRST, 0xFFFFFFFF)) + good_region()
    result = results_of(events)[0]
    assert status(result) == 1
    assert all((data >> 24) & 0x7F == FIRST for data, _ in result[3:])


def test_bad_packet_right_after_good_one():
    events = beats(range_packet(0, 3) + [(header(0xF), True)] + range_packet(FIRST, LAST))
    assert malformed_outcome(events) == (STATUS_HEADER_ERROR, True)


def test_all_flags_together_then_cleared():
    bad = beats([(header(0x5), True), (header(TYPE_RANGE), True)] + range_packet(9, 8))
    assert malformed_outcome(bad) == (STATUS_HEADER_ERROR | STATUS_LENGTH_ERROR | STATUS_RANGE_ERROR, True)


# RUNNER

def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = []
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed.append(name)
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - len(failed)} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
