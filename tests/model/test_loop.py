# ============================================================================
# test_loop.py : phase detector and PI loop checks
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.loop import (INTEGRATOR_MAX, INTEGRATOR_RESET, PIPELINE_CYCLES, WireLoop,
                              loop_codes, loop_trace, phase_vote)


# ----------------------------------------------------------------------------
# Phase detector
# ----------------------------------------------------------------------------

def test_full_early_and_late_votes():
    assert phase_vote(0x5555, 0xAAAA, 0x0000) == 16
    assert phase_vote(0x5555, 0x5555, 0x0000) == -16


def test_no_transition_no_vote():
    assert phase_vote(0x0000, 0xFFFF, 0x0000) == 0
    assert phase_vote(0xFFFF, 0x0000, 0x8000) == 0


def test_bit_zero_uses_previous_word():
    # only bit 0 differs from its predecessor, bit 15 of the previous word
    assert phase_vote(0xFFFF, 0x0000, 0x0000) == 1
    assert phase_vote(0xFFFF, 0x0001, 0x0000) == -1
    assert phase_vote(0xFFFF, 0x0000, 0x8000) == 0


def test_single_transition_inside_word():
    # data 0 up to bit 3, 1 from bit 4: the vote comes from e[4] alone
    data = 0xFFF0
    assert phase_vote(data, 0x0000, 0x0000) == 1
    assert phase_vote(data, 0x0010, 0x0000) == -1


# ----------------------------------------------------------------------------
# Integrator and code
# ----------------------------------------------------------------------------

def test_reset_values():
    loop = WireLoop()
    assert loop.integrator == INTEGRATOR_RESET
    assert loop.code == 64


def test_update_arithmetic():
    loop = WireLoop(kp=4, ki=8)
    assert loop.update(3) == (32768 + 24 + 16 * 4 * 3) >> 9
    assert loop.integrator == 32792


def test_integrator_clamps():
    loop = WireLoop(kp=4, ki=8)
    for _ in range(300):
        loop.update(16)
    assert loop.integrator == INTEGRATOR_MAX
    assert loop.code == 127

    for _ in range(600):
        loop.update(-16)
    assert loop.integrator == 0
    assert loop.code == 0


def test_negative_sum_shifts_arithmetically():
    loop = WireLoop(kp=15, ki=1)
    loop.integrator = 100
    assert loop.update(-16) == 0
    assert loop.integrator == 84


def test_proportional_term_below_saturation():
    loop = WireLoop(kp=4, ki=8)
    loop.integrator = INTEGRATOR_MAX
    assert loop.update(-4) == (INTEGRATOR_MAX - 32 - 256) >> 9


def test_disabled_loop_holds():
    loop = WireLoop()
    loop.update(10)
    held = loop.integrator
    assert loop.update(16, enabled=False) == held >> 9
    assert loop.integrator == held


# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

def test_code_appears_four_cycles_later():
    words = [(0, 0)] * 5 + [(0x5555, 0xAAAA)] * 40
    steps = loop_trace(words)
    codes = loop_codes(words)
    assert codes[:PIPELINE_CYCLES] == [64] * PIPELINE_CYCLES
    for n in range(len(words) - PIPELINE_CYCLES):
        assert codes[n + PIPELINE_CYCLES] == steps[n].code
    assert codes[5 + PIPELINE_CYCLES - 1] == 64
    assert codes[5 + PIPELINE_CYCLES] > 64


def test_reset_code_while_not_enabled():
    words = [(0x5555, 0xAAAA)] * 20
    codes = loop_codes(words, enable=[False] * 20)
    assert codes == [64] * 20
