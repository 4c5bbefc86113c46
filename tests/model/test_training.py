# ============================================================================
# test_training.py : wire retirement and alignment round checks
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.eyescan import EyeResult
from d2drx_model.repair import mask_of
from d2drx_model.training import (DESKEW, EOT_WAIT, FAILED, LINK_UP, alignment_rounds,
                                  dead_wire_timeouts, deskew, eot_wait, frames_apart,
                                  lane_starts, retire_decision, train)

GOOD   = EyeResult(15, 12, 8, False, False)
NARROW = EyeResult(15, 5, 8, False, False)
STUCK  = EyeResult(15, 32, 0, True, True)
UNSCANNED = EyeResult(0, 0, 0, False, False, valid=False)


def channel(bad=None):
    results = [GOOD] * 18
    for wire, result in (bad or {}).items():
        results[wire] = result
    return results


def no_timeouts(channel_number, mask):
    return set()


# ----------------------------------------------------------------------------
# Retirement
# ----------------------------------------------------------------------------

def test_healthy_channel_retires_nothing():
    assert retire_decision(channel()) == (0, False)


def test_narrow_and_stuck_wires_retire():
    assert retire_decision(channel({3: NARROW, 16: STUCK})) == (mask_of([3, 16]), False)


def test_three_failed_wires_exhaust():
    mask, exhausted = retire_decision(channel({3: NARROW, 9: NARROW, 14: NARROW}))
    assert exhausted
    assert mask == 0


def test_margin_moves_the_floor():
    assert retire_decision(channel({2: NARROW}), margin=5) == (0, False)
    assert retire_decision(channel({2: NARROW}), margin=6) == (mask_of([2]), False)


def test_result_words_accepted():
    results = [r.encode() for r in channel({7: NARROW})]
    assert retire_decision(results) == (mask_of([7]), False)


def test_unscanned_wire_is_not_judged():
    assert retire_decision(channel({4: UNSCANNED})) == (0, False)


def test_existing_mask_is_kept():
    assert retire_decision(channel({4: NARROW}), current_mask=mask_of([11])) == \
        (mask_of([4, 11]), False)


# ----------------------------------------------------------------------------
# Alignment rounds
# ----------------------------------------------------------------------------

def test_clean_alignment_takes_one_round():
    outcome = alignment_rounds([0] * 4, no_timeouts)
    assert (outcome.state, outcome.rounds) == (DESKEW, 1)


def test_dead_wire_is_retired_in_round_two():
    outcome = alignment_rounds([0] * 4, dead_wire_timeouts([set(), set(), {5}, set()]))
    assert outcome.state == DESKEW
    assert outcome.rounds == 2
    assert outcome.masks == [0, 0, mask_of([5]), 0]


def test_stuck_data_wire_and_spare_with_dead_wire_elsewhere():
    results = [channel(), channel({4: STUCK, 17: STUCK}), channel(), channel()]
    outcome = train(results, dead_wire_timeouts([set(), set(), set(), {9}]))
    assert outcome.state == DESKEW
    assert outcome.masks == [0, mask_of([4, 17]), 0, mask_of([9])]


def test_three_dead_wires_exhaust_the_channel():
    outcome = alignment_rounds([0] * 4, dead_wire_timeouts([set(), {3, 9, 14}, set(), set()]))
    assert outcome.state == FAILED
    assert outcome.exhausted == [False, True, False, False]


def test_third_round_with_timeouts_fails():
    masks_seen = []

    # channel 0 loses a new lane in every round
    def timeouts(channel_number, mask):
        if channel_number != 0:
            return set()
        masks_seen.append(mask)
        return {len(masks_seen)}

    outcome = alignment_rounds([0] * 4, timeouts)
    assert outcome.state == FAILED
    assert outcome.rounds == 3
    assert outcome.exhausted == [True, False, False, False]
    assert masks_seen == [0, mask_of([1]), mask_of([1, 3])]


def test_exhausted_at_retire_skips_alignment():
    results = [channel({1: NARROW, 2: NARROW, 3: STUCK})] + [channel()] * 3
    outcome = train(results, no_timeouts)
    assert outcome.state == FAILED
    assert outcome.exhausted == [True, False, False, False]
    assert outcome.rounds == 0


# ----------------------------------------------------------------------------
# Deskew retries
# ----------------------------------------------------------------------------

def test_arming_across_a_marker_splits_the_frames():
    markers = [100, 100]
    starts = lane_starts([99, 101], markers)
    assert starts == [100, 2148]
    assert frames_apart(starts, markers)


def test_arming_between_markers_keeps_one_frame():
    markers = [100, 102]
    starts = lane_starts([140, 145], markers)
    assert starts == [2148, 2150]
    assert not frames_apart(starts, markers)


def test_clean_deskew_needs_no_retry():
    assert deskew([0]) == deskew([0, 0b0001])
    assert deskew([0]).state == EOT_WAIT
    assert deskew([0]).retries == 0


def test_overflow_is_retried():
    outcome = deskew([0b0001, 0])
    assert (outcome.state, outcome.retries, outcome.error) == (EOT_WAIT, 1, 0)


def test_fourth_overflow_fails():
    outcome = deskew([0b0001, 0b0011, 0b0001, 0b1000])
    assert (outcome.state, outcome.retries, outcome.error) == (FAILED, 3, 0b1000)


def test_three_retries_can_still_succeed():
    assert deskew([1, 1, 1, 0]).state == EOT_WAIT


def test_error_after_read_start_fails():
    assert eot_wait(0b0100) == FAILED
    assert eot_wait(0) == LINK_UP
