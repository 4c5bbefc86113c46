# ============================================================================
# test_prbs.py : training pattern and aligner checks
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.prbs import (EOT_WORD, FRAME_WORDS, LOCK_WORDS, PATTERNS, PRBS_PERIOD, align,
                              aligned_words, contains_word, delay_lane, delay_stream,
                              frame_stream, frame_words, pattern_seed, prbs_bits)


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

def test_period_is_32767():
    state_bits = prbs_bits(1, 2 * PRBS_PERIOD)
    assert state_bits[:PRBS_PERIOD] == state_bits[PRBS_PERIOD:]
    assert state_bits[:PRBS_PERIOD] != state_bits[1:PRBS_PERIOD + 1]
    assert sum(state_bits[:PRBS_PERIOD]) == 16384


def test_seeds_distinct_and_nonzero():
    seeds = [pattern_seed(n) for n in range(PATTERNS)]
    assert seeds[0] == 0x2AAA
    assert seeds[1] == 0x2AAA ^ 0x0111
    assert len(set(seeds)) == PATTERNS
    assert 0 not in seeds


def test_first_bits_are_seed_msb_first():
    bits = prbs_bits(0x2AAA, 16)
    assert bits[:15] == [(0x2AAA >> (14 - i)) & 1 for i in range(15)]
    assert bits[15] == 1
    assert frame_words(0)[0] == 0xAAAA


# ----------------------------------------------------------------------------
# Pattern properties
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("pattern", range(PATTERNS))
def test_eot_word_never_in_pattern(pattern):
    # two frames back to back, so the restart is covered
    assert not contains_word(frame_stream(pattern, 2), EOT_WORD)


def test_no_beat_has_all_lanes_equal():
    frames = [frame_words(n) for n in range(16)]
    for j in range(FRAME_WORDS):
        assert len({frames[n][j] for n in range(16)}) > 1


# ----------------------------------------------------------------------------
# Aligner
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("delay", range(16))
def test_aligns_at_every_bit_offset(delay):
    pattern = delay % PATTERNS
    received = delay_lane(frame_stream(pattern, 3), delay)
    result = align(pattern, received)
    assert result.aligned
    assert result.offset == delay
    assert result.first_word == 1
    assert result.word == 1 + FRAME_WORDS


def test_aligns_from_any_frame_position():
    rng = random.Random(5)
    for _ in range(12):
        pattern = rng.randrange(PATTERNS)
        start = rng.randrange(FRAME_WORDS)
        delay = rng.randrange(64)
        lead = 4
        stream = frame_stream(pattern, 4, start_word=start - lead)
        received = delay_stream(stream, delay, lead)
        result = align(pattern, received, previous=0)
        assert result.aligned
        assert result.offset == delay % 16
        assert result.word < LOCK_WORDS

        # the barrel shifter output starts a frame at the first word found
        words = aligned_words(received[result.first_word:], result.offset,
                              received[result.first_word - 1])
        assert words[:FRAME_WORDS + 1] == list(frame_words(pattern)) + [frame_words(pattern)[0]]


def test_shifted_lane_never_aligns():
    # every lane fed another lane's frames, as after a wrong repair map
    for own in range(PATTERNS):
        for carried in range(PATTERNS):
            if carried == own:
                continue
            result = align(own, frame_stream(carried, 3))
            assert not result.aligned
            assert result.word == LOCK_WORDS


@pytest.mark.parametrize("delay", [1, 7, 15, 16, 37])
def test_shifted_lane_with_delay_never_aligns(delay):
    for own in range(16):
        carried = own + 1
        received = delay_stream(frame_stream(carried, 4, start_word=FRAME_WORDS - 3), delay, 3)
        assert not align(own, received).aligned


def test_dead_lane_times_out():
    assert not align(0, [0] * 5000).aligned
    assert not align(0, [0xFFFF] * 5000).aligned
