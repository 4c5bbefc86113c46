# ============================================================================
# test_elastic.py : Gray pointer and buffer timing checks
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.elastic import (CADENCE_LENGTH, DEPTHS, PHYSICAL_SLIP, STEPS_PER_WORD,
                                 WORD_PERIOD_FS, cadence_read, core_edge_time, deskew_range,
                                 first_core_edge_after, folded_gray, gray_step_faults,
                                 lattice_time, plain_gray, simulate_lanes, skew_failures)


# ----------------------------------------------------------------------------
# Pointer codes
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("depth", DEPTHS)
def test_folded_gray_changes_one_bit_per_step(depth):
    codes = folded_gray(depth)
    assert len(codes) == 2 * depth
    assert gray_step_faults(codes) == []


def test_check_fails_on_plain_reflected_code_at_depth_9():
    faults = gray_step_faults(plain_gray(18))
    assert faults == [(17, 0b11001, 0b00000, 3)]


def test_plain_reflected_code_passes_at_depth_8():
    assert gray_step_faults(plain_gray(16)) == []


def test_check_sees_repeated_codes():
    assert gray_step_faults([0, 1, 0, 1])


# ----------------------------------------------------------------------------
# Clocks and cadence
# ----------------------------------------------------------------------------

def test_core_edges_keep_exact_ratio():
    assert core_edge_time(9) == 8 * WORD_PERIOD_FS
    assert core_edge_time(9 * 1000) == 8000 * WORD_PERIOD_FS
    assert first_core_edge_after(0) == 1
    assert first_core_edge_after(core_edge_time(5)) == 6
    assert first_core_edge_after(core_edge_time(5) - 1) == 5


def test_cadence_reads_eight_in_nine():
    assert sum(cadence_read(k) for k in range(CADENCE_LENGTH * 100)) == 800


# ----------------------------------------------------------------------------
# Lane timing
# ----------------------------------------------------------------------------

def test_lanes_without_skew_run_clean_at_depth_12():
    starts = [lattice_time(5)] * 4
    result = simulate_lanes(starts, depth=12, target=1, read_start=2, slip="late")
    assert not result.failed
    assert not any(result.corrupt)


def test_reads_keep_pace_with_writes():
    result = simulate_lanes([lattice_time(3)], depth=12, target=2, read_start=2,
                            slip="early", cycles_after_go=900)
    assert not result.failed
    assert max(result.max_write_fill) <= 8


def test_skew_of_a_whole_buffer_overflows():
    starts = [lattice_time(0), lattice_time(0) + 9 * WORD_PERIOD_FS]
    result = simulate_lanes(starts, depth=8, target=1, read_start=2, slip="early")
    assert result.overflow[0]
    assert result.corrupt[0]
    assert not result.overflow[1]


def test_lane_that_never_starts_blocks_reads():
    result = simulate_lanes([lattice_time(0), 10**9], depth=8, target=1, read_start=2,
                            limit_cycles=40)
    assert result.go_cycle is None
    assert result.failed


def test_random_slips_stay_within_bounds():
    # random slips must never fail where the two bounding cases pass
    depth, target, read_start = 10, 1, 2
    flag_steps, _, _ = deskew_range(depth, target, read_start)
    for step in range(0, 72, 7):
        starts = [lattice_time(step), lattice_time(step + flag_steps)]
        for seed in range(6):
            result = simulate_lanes(starts, depth, target, read_start, slip="random", seed=seed)
            assert not result.failed


def test_range_grows_with_depth_and_falls_with_target():
    assert deskew_range(10, 1, 2)[0] < deskew_range(11, 1, 2)[0]
    assert deskew_range(11, 2, 2)[0] < deskew_range(11, 1, 2)[0]


def test_short_read_start_pipeline_underflows_at_target_1():
    assert "underflow" in deskew_range(12, 1, 1)[2]
    assert "underflow" not in deskew_range(12, 2, 1)[2]


def test_physical_slips_are_less_pessimistic():
    assert deskew_range(10, 1, 2, slip_window_fs=PHYSICAL_SLIP)[0] >= deskew_range(10, 1, 2)[0]


def test_one_step_beyond_the_range_fails():
    flag_steps, data_steps, unskewed = deskew_range(10, 1, 2)
    assert unskewed == {"overflow"} or not unskewed
    assert "overflow" in skew_failures(flag_steps + 1, 10, 1, 2)
    assert "overwrite" in skew_failures(data_steps + 1, 10, 1, 2)
    assert data_steps > flag_steps
    assert flag_steps < 10 * STEPS_PER_WORD
