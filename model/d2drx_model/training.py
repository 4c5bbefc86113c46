# ============================================================================
# training.py : wire retirement and alignment rounds
# ============================================================================

from dataclasses import dataclass, field

from .eyescan import DEFAULT_MARGIN, EyeResult, wire_failed
from .repair import MAX_RETIRED, WIRES, lane_wires, mask_of

CHANNELS           = 4
ALIGN_ROUNDS       = 3
DESKEW_RETRY_LIMIT = 3
FRAME_WORDS        = 2048

IDLE, SETTLE, SCAN, RETIRE, MAP_WAIT, ALIGN, DESKEW, EOT_WAIT, LINK_UP, FAILED = range(10)
TRAINING_STATES = (SETTLE, SCAN, RETIRE, MAP_WAIT, ALIGN, DESKEW, EOT_WAIT)


def failed_wires(results, margin=DEFAULT_MARGIN):
    # a result that no scan has finished is not judged
    failed = []
    for wire, result in enumerate(results):
        if isinstance(result, int):
            result = EyeResult.decode(result)
        if result.valid and wire_failed(result, margin):
            failed.append(wire)
    return failed


def retire_decision(results, margin=DEFAULT_MARGIN, current_mask=0):
    """Return (mask, exhausted). The failed wires are added to the mask the
    channel already holds, and a mask of more than two wires is not applied."""
    if len(results) != WIRES:
        raise ValueError(f"a channel has {WIRES} results")
    wanted = current_mask | mask_of(failed_wires(results, margin))
    if bin(wanted).count("1") > MAX_RETIRED:
        return current_mask, True
    return wanted, False


@dataclass
class TrainingOutcome:
    state: int
    masks: list
    exhausted: list
    rounds: int
    timed_out: list = field(default_factory=list)


def dead_wire_timeouts(dead_wires):
    """Time-out function for wires that never align: dead_wires[c] is a set
    of wires of channel c whose lanes always time out."""
    def timeouts(channel, mask):
        return {lane for lane, wire in enumerate(lane_wires(mask)) if wire in dead_wires[channel]}
    return timeouts


def alignment_rounds(masks, timeouts):
    """Run the MAP_WAIT and ALIGN loop. timeouts(channel, mask) returns the
    set of lanes of the channel that time out under that mask."""
    masks = list(masks)
    exhausted = [False] * CHANNELS
    rounds = 0
    while True:
        rounds += 1
        timed_out = [sorted(timeouts(c, masks[c])) for c in range(CHANNELS)]
        if not any(timed_out):
            return TrainingOutcome(DESKEW, masks, exhausted, rounds, timed_out)

        if rounds == ALIGN_ROUNDS:
            for c in range(CHANNELS):
                exhausted[c] = bool(timed_out[c])
            return TrainingOutcome(FAILED, masks, exhausted, rounds, timed_out)

        wanted = list(masks)
        for c in range(CHANNELS):
            wires = lane_wires(masks[c])
            wanted[c] = masks[c] | mask_of(wires[lane] for lane in timed_out[c])
            if bin(wanted[c]).count("1") > MAX_RETIRED:
                exhausted[c] = True
        if any(exhausted):
            return TrainingOutcome(FAILED, masks, exhausted, rounds, timed_out)
        masks = wanted


def train(channel_results, timeouts, margin=DEFAULT_MARGIN, masks=None):
    """RETIRE, then the alignment rounds, for the four channels."""
    masks = list(masks) if masks is not None else [0] * CHANNELS
    exhausted = [False] * CHANNELS
    for c in range(CHANNELS):
        masks[c], exhausted[c] = retire_decision(channel_results[c], margin, masks[c])
    if any(exhausted):
        return TrainingOutcome(FAILED, masks, exhausted, 0)
    return alignment_rounds(masks, timeouts)


# ----------------------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------------------

def lane_starts(arm_words, marker_words, frame_words=FRAME_WORDS):
    """Word at which each lane starts writing: the first of its markers at or
    after the word at which DESKEW reached its channel. marker_words[l] is the
    word of one of lane l's markers."""
    starts = []
    for arm, marker in zip(arm_words, marker_words):
        frames = -(-(arm - marker) // frame_words)
        starts.append(marker + frames * frame_words)
    return starts


def frames_apart(starts, marker_words, frame_words=FRAME_WORDS):
    """True when two lanes start on different frames."""
    frames = {(start - marker) // frame_words for start, marker in zip(starts, marker_words)}
    return len(frames) > 1


@dataclass
class DeskewOutcome:
    state: int
    retries: int
    error: int


def deskew(attempt_errors, retry_limit=DESKEW_RETRY_LIMIT):
    """DESKEW over its attempts. attempt_errors[i] is the mask of channels with
    a data-lane error in attempt i before ch_rd_go, 0 when the attempt reached
    ch_rd_go. An error clears DESKEW and writes it again, retry_limit times at
    most, and the next error ends training in FAILED."""
    for retries, error in enumerate(attempt_errors):
        if not error:
            return DeskewOutcome(EOT_WAIT, retries, 0)
        if retries == retry_limit:
            return DeskewOutcome(FAILED, retries, error)
    raise ValueError("the attempts end before DESKEW does")


def eot_wait(error):
    """An error after ch_rd_go ends training in FAILED. The partner may have
    left the training pattern once DESKEWED was set, so no retry is made."""
    return FAILED if error else LINK_UP
