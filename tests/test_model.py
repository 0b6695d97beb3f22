# Unit tests of the reference model

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from bottrop_model import (  # noqa: E402
    FIELD_MAX, FIELD_MIN, GEOM_HIGH, GEOM_INDEX, GEOM_LOW, LANE_ENABLE, THRESHOLD, Config, CycleInput,
    Geometry, GeometryUnsettled, RegisterFile, Unsettled, cluster_word, expand_energy, make_word, parity_good,
    process_crossing, simulate)

LANES = 2


def table(*cells):
    """Geometry for lane 0 (and an unused lane 1) from (x, y, mask, candidates) tuples."""
    return [{index: Geometry(*cell).encode() for index, cell in enumerate(cells)}, {}]


def fields(word):
    def signed26(value):
        return value - (1 << 26) if value >> 25 else value
    return word & 0xFFFFF, signed26((word >> 20) & 0x3FFFFFF), signed26((word >> 46) & 0x3FFFFFF)


def crossing(words, geometry, threshold, enable=0b01):
    return process_crossing([words, []], geometry, Config(threshold, enable))


def test_parity_and_expansion():
    assert not parity_good(0)
    assert parity_good(1 << 31)
    word = make_word(7, 63, 3, reserved=0x1234)
    assert parity_good(word) and expand_energy(word) == 4032
    assert not parity_good(make_word(7, 63, 3, bad_parity=True))
    assert [expand_energy(make_word(0, 5, multiplier)) for multiplier in range(4)] == [5, 20, 80, 320]


def test_strict_threshold_and_lane_enable():
    geometry = table((0, 0, 0, ((10, 0), (96, 0), (96, 0))), (0, 0, 0, ((11, 0), (96, 0), (96, 0))))
    words = [make_word(0, 50, 1), make_word(1, 50, 1), make_word(1, 1, 0)]
    result = crossing(words, geometry, threshold=200)
    assert result.seeds == [11]
    assert result.slots[0] == (1, cluster_word(201, 0, 0)) and result.slots[1] == (0, 0)
    assert crossing(words, geometry, threshold=200, enable=0b10).accepted == 0


def test_parity_error_and_mask_zero_energy_but_still_associate():
    geometry = table((3, 4, 0, ((10, 0), (96, 0), (96, 0))), (5, 6, 1, ((10, 1), (96, 0), (96, 0))))
    words = [make_word(0, 63, 2), make_word(0, 63, 2, bad_parity=True), make_word(1, 63, 3), 0]
    result = crossing(words, geometry, threshold=0)
    assert result.events["parity_errors"] == 2 and result.events["masked_cells"] == 1
    assert result.events["unseeded_cells"] == 0
    assert fields(result.slots[0][1]) == (1008, 3024, 4032)


def test_seed_numbering_overflow_and_unnumbered_candidates():
    cells = [(0, 0, 0, ((number * 5, 0), (96, 0), (96, 0))) for number in range(18)]
    cells.append((0, 0, 0, ((85, 0), (80, 3), (100, 0))))
    geometry = table(*cells)
    words = [make_word(index, 10, 0) for index in range(19)]
    result = crossing(words, geometry, threshold=5)
    assert result.seeds == [number * 5 for number in range(16)]
    assert result.events["seed_overflows"] == 1
    assert result.events["unseeded_cells"] == 3


def test_nearest_seed_with_ties_and_unused_bins():
    geometry = table(
        (1, 0, 0, ((20, 0), (96, 0), (96, 0))),
        (2, 0, 0, ((21, 0), (96, 0), (96, 0))),
        (3, 0, 0, ((22, 0), (96, 0), (96, 0))),
        (10, 0, 0, ((20, 4), (21, 4), (22, 5))),
        (20, 0, 0, ((40, 0), (21, 3), (22, 3))),
        (30, 0, 0, ((127, 0), (96, 0), (22, 9))),
        (40, 0, 0, ((100, 0), (110, 0), (127, 0))),
    )
    words = [make_word(index, 40, 0) for index in range(3)] + [make_word(index, 1, 0) for index in range(3, 7)]
    result = crossing(words, geometry, threshold=39)
    assert result.seeds == [20, 21, 22]
    assert [fields(word)[0] for _, word in result.slots[:3]] == [41, 41, 41]
    assert result.events["unseeded_cells"] == 1


def test_saturation_and_zero_word_when_not_valid():
    geometry = table((63, -64, 0, ((50, 0), (96, 0), (96, 0))))
    words = [make_word(0, 63, 3)] * 140
    result = crossing(words, geometry, threshold=0)
    energy, sum_x, sum_y = fields(result.slots[0][1])
    assert (energy, sum_x, sum_y) == (140 * 4032, FIELD_MAX, FIELD_MIN)
    assert result.events["saturations"] == 2
    assert all(slot == (0, 0) for slot in result.slots[1:])


def frames(*pulse_sets, valid_word=None, reset_low=range(0, 4)):
    cycles = [CycleInput(0 if cycle in reset_low else 1, 0, (0, 0), (0, 0)) for cycle in range(10)]
    for pulses in pulse_sets:
        for position in range(25):
            word = valid_word if valid_word is not None and position == 0 else 0
            cycles.append(CycleInput(1, 1 if position in pulses else 0, (1 if word else 0, 0), (word or 0, 0)))
    return cycles


def run(cycles, threshold=0, enable=0b01):
    geometry = table((0, 0, 0, ((10, 0), (96, 0), (96, 0))))
    return simulate(cycles, LANES, lambda cycle: ([Config(threshold, enable)], 0), lambda cycle: geometry)


def test_window_timing_and_frame_pulses():
    result = run(frames({0}, {0, 7}, set(), set(range(25)), {3}, valid_word=make_word(0, 9, 0)))
    starts = [window.crossing_start for window in result.windows]
    assert starts[:5] == [10, 35, 60, 85, 110]
    assert all(window.first_cycle == window.crossing_start + 75 for window in result.windows)
    assert [window.variants[0].events["bx_errors"] for window in result.windows[:5]] == [0, 1, 0, 24, 1]
    assert result.check_from == 3 and result.tail_synced


def test_words_before_first_pulse_are_ignored():
    cycles = frames({0})
    cycles[8] = CycleInput(1, 0, (1, 0), (make_word(0, 9, 0), 0))
    result = run(cycles)
    assert result.windows[0].variants[0].result.accepted == 0


def test_core_reset_cuts_windows_and_restarts_on_next_pulse():
    cycles = frames(*([{0}] * 8), valid_word=make_word(0, 9, 0))
    low = 60 + 75 + 10
    cycles[low].rst_n = 0
    result = run(cycles)
    hit = low + 3
    assert result.clears == [hit]
    cut = [window for window in result.windows if window.truncated_at is not None]
    assert len(cut) == 1 and cut[0].outputs(0)[hit - cut[0].first_cycle] == (0, 0, 0)
    assert all(value == 0 for value in cut[0].counted(0).values())
    restarted = [window.crossing_start for window in result.windows if window.crossing_start > hit]
    assert restarted and (restarted[0] - 10) % 25 == 0


def test_empty_crossing_after_full_has_no_seeds():
    result = run(frames({0}, {0}, valid_word=make_word(0, 9, 0))[:35] + frames({0})[10:], threshold=0)
    assert result.windows[0].variants[0].result.seeds == [10]
    assert result.windows[1].variants[0].result.seeds == []


def test_geometry_window_rules():
    registers = RegisterFile(6)
    registers.write(GEOM_INDEX, (2 << 8) | 255)
    registers.write(GEOM_LOW, 0x11)
    assert registers.write(GEOM_HIGH, 0x22) == (0, (2, 255, 0x22_00000011))
    assert registers.read(GEOM_INDEX) == ((2 << 8) | 0, 0)
    registers.write(GEOM_INDEX, (2 << 8) | 255)
    assert registers.read(GEOM_LOW) == (0x11, 0)
    assert registers.read(GEOM_HIGH) == (0x22, 0) and registers.read(GEOM_HIGH) == (0x22, 0)
    registers.write(LANE_ENABLE, 0b100)
    assert registers.read(GEOM_LOW) == (0, 1) and registers.read(GEOM_INDEX) == ((2 << 8) | 1, 0)
    registers.write(GEOM_INDEX, 6 << 8)
    assert registers.write(GEOM_LOW, 1) == (1, None)


def test_lanes_sharing_a_bin_in_one_cycle():
    geometry = [{0: Geometry(0, 0, 0, ((30, 0), (96, 0), (96, 0))).encode()} for _ in range(3)]
    at = [[make_word(0, 63, 3)], [make_word(0, 0, 0)], [make_word(0, 63, 0), make_word(0, 1, 0)]]
    result = process_crossing(at, geometry, Config(4096, 0b111))
    assert result.histogram[30] == 4096 and result.seeds == []
    over = [[make_word(0, 63, 3)], [make_word(0, 1, 0)], [make_word(0, 63, 0), make_word(0, 1, 0)]]
    result = process_crossing(over, geometry, Config(4096, 0b111))
    assert result.seeds == [30] and fields(result.slots[0][1]) == (4097, 0, 0)


def load_word(registers, lane, index, word):
    registers.write(GEOM_INDEX, (lane << 8) | index)
    registers.write(GEOM_LOW, word & 0xFFFFFFFF)
    return registers.write(GEOM_HIGH, word >> 32)


def cut_geometry_write(registers, lane, index, word):
    registers.write(GEOM_INDEX, (lane << 8) | index)
    registers.write(GEOM_LOW, word & 0xFFFFFFFF)
    registers.write_ended_by_reset(GEOM_HIGH, word >> 32)


def test_geometry_write_ended_by_reset_reads_either_word():
    registers = RegisterFile(5)
    old, new = 0x1111_2222_3333_4444, 0x5555_6666_7777_8888
    load_word(registers, 2, 40, old)
    registers.write(THRESHOLD, 99)
    cut_geometry_write(registers, 2, 40, new)
    assert registers.unsettled(2) == [40] and registers.threshold == 0xFFFFF
    assert registers.read(GEOM_INDEX) == (0, 0)

    registers.write(GEOM_INDEX, (2 << 8) | 40)
    low, error = registers.read(GEOM_LOW)
    assert error == 0 and isinstance(low, Unsettled)
    assert low.allows(0x3333_4444) and low.allows(0x7777_8888) and not low.allows(0x3333_8888)
    high, error = registers.read(GEOM_HIGH)
    assert error == 0 and high.values == (0x1111_2222, 0x5555_6666)
    assert registers.read(GEOM_INDEX) == ((2 << 8) | 41, 0)


def test_geometry_rewrite_settles_the_word():
    registers = RegisterFile(5)
    load_word(registers, 2, 7, 0xAA)
    cut_geometry_write(registers, 2, 7, 0xBB)
    cut_geometry_write(registers, 2, 7, 0xCC)
    registers.write(GEOM_INDEX, (2 << 8) | 7)
    assert registers.read(GEOM_LOW)[0].values == (0xAA, 0xBB, 0xCC)

    assert load_word(registers, 2, 7, 0xDD) == (0, (2, 7, 0xDD))
    assert registers.unsettled(2) == []
    registers.write(GEOM_INDEX, (2 << 8) | 7)
    assert registers.read(GEOM_LOW) == (0xDD, 0)
    assert registers.write(LANE_ENABLE, 0b00100) == (0, None)


def test_unsettled_word_refuses_lane_enable():
    registers = RegisterFile(5)
    load_word(registers, 2, 3, 0x1234)
    cut_geometry_write(registers, 2, 3, 0x5678)
    assert registers.write(LANE_ENABLE, 0b11011) == (0, None)
    with pytest.raises(GeometryUnsettled, match="lane 2"):
        registers.write(LANE_ENABLE, 0b00100)
    assert registers.lane_enable == 0b11011


def test_cut_write_without_effect_leaves_the_word_settled():
    registers = RegisterFile(5)
    load_word(registers, 1, 9, 0x42)
    cut_geometry_write(registers, 1, 9, 0x42)
    registers.write(GEOM_INDEX, (1 << 8) | 9)
    registers.write(LANE_ENABLE, 0b00010)
    registers.write_ended_by_reset(GEOM_HIGH, 0x77)
    registers.write(GEOM_INDEX, (1 << 8) | 9)
    registers.write_ended_by_reset(LANE_ENABLE, 0b00010)
    assert registers.unsettled(1) == [] and registers.lane_enable == 0
    registers.write(GEOM_INDEX, (1 << 8) | 9)
    assert registers.read(GEOM_LOW) == (0x42, 0)


def test_cut_write_over_undefined_ram_allows_any_value():
    registers = RegisterFile(5)
    cut_geometry_write(registers, 0, 200, 0x9_0000_0009)
    registers.write(GEOM_INDEX, 200)
    low = registers.read(GEOM_LOW)[0]
    assert low.allows(0x9) and low.allows(0x12345678)
