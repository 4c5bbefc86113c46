# ============================================================================
# mgmt.py : management packets, registers and outcomes
# ============================================================================

import copy
from dataclasses import dataclass, field

from .training import IDLE, LINK_UP, FAILED, MAP_WAIT, SCAN, SETTLE, TRAINING_STATES

OP_READ  = 1
OP_WRITE = 2

STATUS_DONE        = 0
STATUS_BAD_OP      = 1
STATUS_BAD_LENGTH  = 2
STATUS_BAD_ADDRESS = 3
STATUS_BUSY        = 4
STATUS_BAD_VALUE   = 5

CHANNELS = 4
WIRES    = 18


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID          = 0x0000
ADDR_CTRL        = 0x0001
ADDR_CONFIG      = 0x0002
ADDR_STATUS      = 0x0003
ADDR_SCAN_TIMING = 0x0004
ADDR_MARGIN      = 0x0005
ADDR_TARGET      = 0x0006
ADDR_LOOP        = 0x0007
ADDR_RETIRE      = 0x0010
ADDR_LOCK        = 0x0014
ADDR_EYE         = 0x0100

BLOCK_ID = 0xD2D0_0100

CTRL_TRAIN   = 1 << 0
CTRL_MAP_ACK = 1 << 1
CTRL_SCAN    = 1 << 2

# name            address           reset       write mask
RW_REGISTERS = {
    "CONFIG":      (ADDR_CONFIG,      0x0000_00F0, 0x0000_00F1),
    "SCAN_TIMING": (ADDR_SCAN_TIMING, 0x0000_4018, 0x00FF_FFFF),
    "MARGIN":      (ADDR_MARGIN,      0x0000_0008, 0x0000_003F),
    "TARGET":      (ADDR_TARGET,      0x0000_0001, 0x0000_000F),
    "LOOP":        (ADDR_LOOP,        0x0004_0084, 0x00FF_FFFF),
}
RETIRE_MASK = (1 << WIRES) - 1

# partition registers on the ch_reg bus
# name        address  reset   write mask
CHANNEL_REGISTERS = {
    "CTRL":    (0, 0x000,  0x0000F),
    "RETIRE":  (1, 0x000,  0x3FFFF),
    "MON":     (2, 0x110,  0x07FFF),
    "GAIN":    (3, 0x084,  0x000FF),
    "TARGET":  (4, 0x001,  0x0000F),
    "LOCK":    (5, 0x000,  None),
    "TIMEOUT": (6, 0x000,  None),
    "STATUS":  (7, 0x000,  None),
}


def mapped(address):
    if address <= ADDR_LOOP:
        return True
    if ADDR_RETIRE <= address < ADDR_LOCK + CHANNELS:
        return True
    if ADDR_EYE <= address < ADDR_EYE + 32 * CHANNELS:
        return (address - ADDR_EYE) % 32 < WIRES
    return False


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Header:
    op: int
    tag: int
    length: int
    address: int = 0
    status: int = 0


def encode_request(op, tag, length, address):
    if not 1 <= length <= 256:
        raise ValueError("LENGTH is 1 to 256")
    return (op & 0xF) << 28 | (tag & 0xF) << 24 | (length - 1) << 16 | (address & 0xFFFF)


def decode_request(word):
    return Header(op=word >> 28 & 0xF, tag=word >> 24 & 0xF,
                  length=(word >> 16 & 0xFF) + 1, address=word & 0xFFFF)


def encode_response(op, tag, length, status):
    return (op & 0xF) << 28 | (tag & 0xF) << 24 | (length - 1) << 16 | (status & 0xF)


def decode_response(word):
    return Header(op=word >> 28 & 0xF, tag=word >> 24 & 0xF,
                  length=(word >> 16 & 0xFF) + 1, status=word & 0xF)


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

@dataclass
class BlockState:
    registers: dict = field(default_factory=lambda: {name: reset for name, (_, reset, _)
                                                     in RW_REGISTERS.items()})
    retire: list = field(default_factory=lambda: [0] * CHANNELS)
    lock: list = field(default_factory=lambda: [0] * CHANNELS)
    eye: list = field(default_factory=lambda: [[0] * WIRES for _ in range(CHANNELS)])
    state: int = IDLE
    link_up: bool = False
    deskewed: bool = False
    scan_running: bool = False
    exhausted: int = 0
    error: int = 0
    rounds: int = 0
    deskew_retries: int = 0
    map_ack: bool = False

    @property
    def training(self):
        return self.state in TRAINING_STATES

    def status_word(self):
        return (self.state
                | int(self.link_up) << 4
                | int(self.deskewed) << 5
                | int(self.scan_running) << 6
                | (self.exhausted & 0xF) << 8
                | (self.error & 0xF) << 12
                | (self.rounds & 0x3) << 16
                | (self.deskew_retries & 0x3) << 18)

    def start_training(self):
        self.state = SETTLE
        self.link_up = False
        self.deskewed = False
        self.scan_running = False
        self.error = 0
        self.deskew_retries = 0

    def channel_reset(self):
        """A word-clock reset holds training at SETTLE until its release. A
        training scan in progress is dropped with every result."""
        if self.state == SCAN:
            self.eye = [[0] * WIRES for _ in range(CHANNELS)]
        self.start_training()


def read_register(state, address):
    if address == ADDR_ID:
        return BLOCK_ID
    if address == ADDR_CTRL:
        return 0
    if address == ADDR_STATUS:
        return state.status_word()
    for name, (reg_address, _, _) in RW_REGISTERS.items():
        if address == reg_address:
            return state.registers[name]
    if ADDR_RETIRE <= address < ADDR_RETIRE + CHANNELS:
        return state.retire[address - ADDR_RETIRE]
    if ADDR_LOCK <= address < ADDR_LOCK + CHANNELS:
        return state.lock[address - ADDR_LOCK]
    channel, wire = divmod(address - ADDR_EYE, 32)
    return state.eye[channel][wire]


def write_register(state, address, value):
    """Apply one write word and return its STATUS."""
    if address == ADDR_CTRL:
        return _write_ctrl(state, value)

    for name, (reg_address, _, write_mask) in RW_REGISTERS.items():
        if address == reg_address:
            state.registers[name] = value & write_mask
            return STATUS_DONE

    if ADDR_RETIRE <= address < ADDR_RETIRE + CHANNELS:
        channel = address - ADDR_RETIRE
        mask = value & RETIRE_MASK
        if bin(mask).count("1") > 2:
            return STATUS_BAD_VALUE
        if state.state not in (IDLE, LINK_UP, FAILED):
            return STATUS_BUSY
        state.retire[channel] = mask
        return STATUS_DONE

    # ID, STATUS, LOCK and EYE are read-only, the rest unmapped
    return STATUS_BAD_ADDRESS


def _write_ctrl(state, value):
    if value & CTRL_SCAN and (state.scan_running or state.training):
        return STATUS_BUSY

    if value & CTRL_SCAN:
        state.scan_running = True
    if value & CTRL_MAP_ACK and state.state == MAP_WAIT:
        state.map_ack = True
    if value & CTRL_TRAIN:
        # a training start stops a management scan after its current point
        state.start_training()
    return STATUS_DONE


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def serve(words, state):
    """Serve one request packet (its words, the last one carrying
    mgmt_req_last) and return the response words. state is updated."""
    header = decode_request(words[0])

    def respond(status, data=()):
        return [encode_response(header.op, header.tag, header.length, status), *data]

    if header.op not in (OP_READ, OP_WRITE):
        return respond(STATUS_BAD_OP)

    expected = 1 if header.op == OP_READ else 1 + header.length
    if len(words) != expected:
        return respond(STATUS_BAD_LENGTH)

    addresses = [header.address + i for i in range(header.length)]
    if header.op == OP_READ:
        if not all(a <= 0xFFFF and mapped(a) for a in addresses):
            return respond(STATUS_BAD_ADDRESS)
        return respond(STATUS_DONE, [read_register(state, a) for a in addresses])

    for address, value in zip(addresses, words[1:]):
        if address > 0xFFFF or not mapped(address):
            return respond(STATUS_BAD_ADDRESS)
        status = write_register(state, address, value)
        if status != STATUS_DONE:
            return respond(status)
    return respond(STATUS_DONE)


def respond_to(words, state):
    # pure form: (response words, new state)
    new_state = copy.deepcopy(state)
    return serve(words, new_state), new_state
