# ============================================================================
# test_mgmt.py : management packet and register checks
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from d2drx_model import mgmt
from d2drx_model.mgmt import (ADDR_CTRL, ADDR_EYE, ADDR_ID, ADDR_LOOP, ADDR_MARGIN, ADDR_RETIRE,
                              ADDR_STATUS, CTRL_MAP_ACK, CTRL_SCAN, CTRL_TRAIN, OP_READ,
                              OP_WRITE, BlockState, decode_request, decode_response,
                              encode_request, respond_to, serve)
from d2drx_model.training import ALIGN, DESKEW, FAILED, IDLE, LINK_UP, MAP_WAIT, SCAN, SETTLE


def read(state, address, length=1, tag=3):
    return serve([encode_request(OP_READ, tag, length, address)], state)


def write(state, address, values, tag=5):
    return serve([encode_request(OP_WRITE, tag, len(values), address), *values], state)


def status(response):
    return decode_response(response[0]).status


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------

def test_request_header_fields():
    word = encode_request(OP_WRITE, 0xA, 3, 0x0112)
    assert word == 0x2A02_0112
    assert decode_request(word) == mgmt.Header(op=2, tag=0xA, length=3, address=0x112)


def test_response_echoes_op_tag_and_length():
    response = read(BlockState(), ADDR_ID, length=2, tag=9)
    assert response[0] == 0x1901_0000
    assert decode_response(response[0]).length == 2


# ----------------------------------------------------------------------------
# Reset values and reads
# ----------------------------------------------------------------------------

def test_reset_values():
    response = read(BlockState(), ADDR_ID, length=8)
    assert status(response) == 0
    assert response[1:] == [0xD2D0_0100, 0, 0xF0, 0, 0x4018, 8, 1, 0x4_0084]


def test_retire_lock_and_eye_reset_to_zero():
    state = BlockState()
    assert read(state, ADDR_RETIRE, length=8)[1:] == [0] * 8
    assert read(state, ADDR_EYE + 32 * 3 + 17)[1:] == [0]


def test_unmapped_read_is_rejected_whole():
    state = BlockState()
    assert read(state, 0x0008) == [0x1300_0003]
    assert status(read(state, ADDR_EYE + 18)) == 3
    assert read(state, ADDR_LOOP, length=2) == [0x1301_0003]


def test_status_word_fields():
    state = BlockState(state=LINK_UP, link_up=True, deskewed=True, exhausted=0b0100,
                       error=0b0010, rounds=2)
    assert read(state, ADDR_STATUS)[1] == 8 | 1 << 4 | 1 << 5 | 0b0100 << 8 | 0b0010 << 12 | 2 << 16


def test_status_word_deskew_retries():
    state = BlockState(state=LINK_UP, link_up=True, deskewed=True, rounds=1, deskew_retries=3)
    assert read(state, ADDR_STATUS)[1] == 8 | 1 << 4 | 1 << 5 | 1 << 16 | 3 << 18
    state.start_training()
    assert read(state, ADDR_STATUS)[1] >> 18 & 0x3 == 0


def test_channel_reset_in_scan_drops_the_results():
    state = BlockState(state=SCAN, scan_running=True)
    state.eye[1][4] = 1 << 17 | 0x1234
    state.channel_reset()
    assert read(state, ADDR_STATUS)[1] & 0xF == SETTLE
    assert read(state, ADDR_EYE + 32 + 4)[1:] == [0]


def test_channel_reset_in_deskew_keeps_the_results():
    state = BlockState(state=DESKEW, rounds=1)
    state.eye[2][0] = 1 << 17 | 0x0456
    state.channel_reset()
    assert read(state, ADDR_STATUS)[1] & 0xF == SETTLE
    assert read(state, ADDR_EYE + 64)[1:] == [1 << 17 | 0x0456]


# ----------------------------------------------------------------------------
# Writes
# ----------------------------------------------------------------------------

def test_rw_register_keeps_only_defined_bits():
    state = BlockState()
    assert status(write(state, ADDR_MARGIN, [0xFFFF_FFFF])) == 0
    assert read(state, ADDR_MARGIN)[1] == 0x3F


def test_read_only_write_rejected():
    state = BlockState()
    assert status(write(state, ADDR_ID, [0])) == 3
    assert status(write(state, ADDR_EYE, [1])) == 3


def test_multi_word_write_stops_at_rejected_word():
    state = BlockState()
    response = write(state, ADDR_MARGIN, [10, 2, 0x55, 7])
    assert status(response) == 3
    assert read(state, ADDR_MARGIN, length=3)[1:] == [10, 2, 0x55]


def test_bad_op_rejected():
    state = BlockState()
    assert status(serve([encode_request(7, 1, 1, ADDR_ID)], state)) == 1


@pytest.mark.parametrize("values", [[20], [20, 3, 9]])
def test_write_with_wrong_length_writes_nothing(values):
    state = BlockState()
    words = [encode_request(OP_WRITE, 1, 2, ADDR_MARGIN), *values]
    assert status(serve(words, state)) == 2
    assert read(state, ADDR_MARGIN)[1] == 8


def test_read_with_data_words_is_bad_length():
    state = BlockState()
    assert status(serve([encode_request(OP_READ, 1, 1, ADDR_ID), 0], state)) == 2


# ----------------------------------------------------------------------------
# Requests that meet
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("training_state", [SETTLE, MAP_WAIT, ALIGN])
def test_retire_write_during_training_is_busy(training_state):
    state = BlockState(state=training_state)
    assert status(write(state, ADDR_RETIRE + 1, [0b11])) == 4
    assert state.retire[1] == 0


@pytest.mark.parametrize("quiet_state", [IDLE, LINK_UP, FAILED])
def test_retire_write_outside_training(quiet_state):
    state = BlockState(state=quiet_state)
    assert status(write(state, ADDR_RETIRE + 2, [0x2_0008])) == 0
    assert state.retire[2] == 0x2_0008


def test_retire_with_three_bits_is_bad_value_in_any_state():
    for any_state in (IDLE, ALIGN):
        state = BlockState(state=any_state)
        assert status(write(state, ADDR_RETIRE, [0b111])) == 5
        assert state.retire[0] == 0


def test_map_ack_outside_map_wait_ignored():
    state = BlockState(state=LINK_UP)
    assert status(write(state, ADDR_CTRL, [CTRL_MAP_ACK])) == 0
    assert not state.map_ack
    state = BlockState(state=MAP_WAIT)
    write(state, ADDR_CTRL, [CTRL_MAP_ACK])
    assert state.map_ack


def test_scan_busy_during_training_or_scan():
    assert status(write(BlockState(state=ALIGN), ADDR_CTRL, [CTRL_SCAN])) == 4
    state = BlockState(state=LINK_UP)
    assert status(write(state, ADDR_CTRL, [CTRL_SCAN])) == 0
    assert state.scan_running
    assert status(write(state, ADDR_CTRL, [CTRL_SCAN])) == 4


def test_train_restarts_and_stops_scan():
    state = BlockState(state=LINK_UP, link_up=True, scan_running=True, error=0b1000)
    assert status(write(state, ADDR_CTRL, [CTRL_TRAIN])) == 0
    assert state.state == SETTLE
    assert not state.link_up and not state.scan_running
    assert state.error == 0


def test_ctrl_reads_as_zero():
    assert read(BlockState(), ADDR_CTRL)[1:] == [0]


def test_pure_form_leaves_state_alone():
    state = BlockState()
    response, new_state = respond_to([encode_request(OP_WRITE, 0, 1, ADDR_MARGIN), 12], state)
    assert status(response) == 0
    assert state.registers["MARGIN"] == 8
    assert new_state.registers["MARGIN"] == 12


def test_partition_register_resets():
    resets = {name: reset for name, (_, reset, _) in mgmt.CHANNEL_REGISTERS.items()}
    assert resets["MON"] == 16 | 8 << 5
    assert resets["GAIN"] == 4 | 8 << 4
    assert resets["TARGET"] == 1
    assert [address for address, _, _ in mgmt.CHANNEL_REGISTERS.values()] == list(range(8))
