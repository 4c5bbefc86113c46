# ============================================================================
# test_repair.py : lane repair map checks
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model.repair import idle_wires, lane_wires, mask_of, wire_patterns


def test_no_wire_retired():
    assert lane_wires(0) == list(range(16))
    assert idle_wires(0) == [16, 17]


def test_one_wire_retired():
    assert lane_wires(mask_of([5])) == [0, 1, 2, 3, 4] + list(range(6, 17))
    assert idle_wires(mask_of([5])) == [5, 17]


def test_two_wires_retired():
    wires = lane_wires(mask_of([3, 16]))
    assert wires == [0, 1, 2] + list(range(4, 16)) + [17]
    assert idle_wires(mask_of([3, 16])) == [3, 16]


def test_spares_retired_change_nothing():
    assert lane_wires(mask_of([16, 17])) == list(range(16))


def test_idle_wires_carry_patterns_16_and_17():
    patterns = wire_patterns(mask_of([2, 9]))
    assert patterns[2] == 16
    assert patterns[9] == 17
    assert patterns[3] == 2
    assert patterns[17] == 15


def test_three_wires_never_applied():
    with pytest.raises(ValueError):
        lane_wires(mask_of([1, 2, 3]))
