# ============================================================================
# test_eyescan.py : eye-scan analysis checks
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.eyescan import (BIN_MAX, PHASES, VOLTAGES, EyeResult, accumulate_bin,
                                 analyse_bins, analyse_words, bin_word_index, histogram_memories,
                                 histogram_words, scan_bins, wire_failed)

CLOSED = 1


def grid(value=CLOSED):
    return [[value] * PHASES for _ in range(VOLTAGES)]


def open_run(bins, row, first, width):
    for p in range(first, first + width):
        bins[row][p] = 0
    return bins


# ----------------------------------------------------------------------------
# Bins and layout
# ----------------------------------------------------------------------------

def test_bins_saturate():
    assert accumulate_bin([BIN_MAX, 5], 2) == BIN_MAX
    assert accumulate_bin([3, 4, 5], 2) == 7


def test_dwell_zero_counts_as_one():
    assert accumulate_bin([6, 9], 0) == 6


def test_word_layout():
    bins = scan_bins(lambda v, p: v * 100 + p + 1)
    words = histogram_words(bins)
    assert bin_word_index(3, 9) == 52
    assert words[52] == (3 * 100 + 8 + 1) | (3 * 100 + 9 + 1) << 32
    first, second = histogram_memories(bins)
    assert len(first) == len(second) == 128
    assert second[0] == (801 | 802 << 32)


# ----------------------------------------------------------------------------
# Run analysis
# ----------------------------------------------------------------------------

def test_stuck_wire_fills_the_grid_and_fails():
    result = analyse_bins(grid(0))
    assert result == EyeResult(center=15, width=32, row=0, clip_low=True, clip_high=True)
    assert wire_failed(result, 8)


def test_closed_eye_has_width_zero():
    result = analyse_bins(grid())
    assert result == EyeResult(0, 0, 0, False, False)
    assert wire_failed(result, 8)


def test_open_eye_passes():
    result = analyse_bins(open_run(grid(), 7, 10, 12))
    assert result == EyeResult(center=15, width=12, row=7, clip_low=False, clip_high=False)
    assert not wire_failed(result, 8)


def test_tie_keeps_lowest_row():
    bins = open_run(open_run(grid(), 9, 2, 6), 4, 20, 6)
    assert analyse_bins(bins).row == 4


def test_tie_keeps_lowest_phase():
    bins = open_run(open_run(grid(), 5, 20, 6), 5, 3, 6)
    result = analyse_bins(bins)
    assert (result.row, result.center) == (5, 5)


def test_longer_later_run_wins():
    bins = open_run(open_run(grid(), 0, 0, 5), 15, 10, 6)
    assert analyse_bins(bins).row == 15


def test_clip_flags():
    assert analyse_bins(open_run(grid(), 2, 0, 4)).clip_low
    high = analyse_bins(open_run(grid(), 2, 28, 4))
    assert high.clip_high and not high.clip_low
    assert high.center == 29


def test_margin_rule():
    assert wire_failed(EyeResult(3, 7, 0, False, False), 8)
    assert not wire_failed(EyeResult(3, 8, 0, False, False), 8)
    assert not wire_failed(EyeResult(15, 31, 0, False, True), 8)


def test_result_word_round_trip():
    result = EyeResult(center=17, width=9, row=13, clip_low=False, clip_high=True)
    word = result.encode()
    assert word == 17 | 9 << 5 | 13 << 11 | 1 << 16 | 1 << 31
    assert EyeResult.decode(word) == result


def test_word_stream_matches_bin_analysis():
    rng = random.Random(11)
    for _ in range(300):
        density = rng.random()
        bins = [[0 if rng.random() < density else rng.randrange(1, 50) for _ in range(PHASES)]
                for _ in range(VOLTAGES)]
        assert analyse_words(histogram_words(bins)) == analyse_bins(bins)
