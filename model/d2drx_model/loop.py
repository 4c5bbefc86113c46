# ============================================================================
# loop.py : wire phase detector and PI loop
# ============================================================================

from dataclasses import dataclass

WORD_BITS        = 16
INTEGRATOR_RESET = 32768
INTEGRATOR_MAX   = 65535
CODE_MAX         = 127
CODE_SHIFT       = 9
DEFAULT_KP       = 4
DEFAULT_KI       = 8

# The code computed from the words launched at E0 is on afe_pi_code after E4.
PIPELINE_CYCLES  = 4


def clamp(value, low, high):
    return max(low, min(high, value))


def phase_vote(data, edge, previous_data):
    early = 0
    late = 0
    previous_bit = (previous_data >> (WORD_BITS - 1)) & 1
    for i in range(WORD_BITS):
        bit = (data >> i) & 1
        if bit != previous_bit:
            if ((edge >> i) & 1) == previous_bit:
                early += 1
            else:
                late += 1
        previous_bit = bit
    return early - late


class WireLoop:
    def __init__(self, kp=DEFAULT_KP, ki=DEFAULT_KI):
        self.kp = kp
        self.ki = ki
        self.reset()

    def reset(self):
        self.integrator = INTEGRATOR_RESET
        self.code = INTEGRATOR_RESET >> CODE_SHIFT

    def update(self, vote, enabled=True):
        if not enabled:
            self.code = self.integrator >> CODE_SHIFT
            return self.code

        self.integrator = clamp(self.integrator + self.ki * vote, 0, INTEGRATOR_MAX)

        # Python's >> on a negative int is the arithmetic shift the hardware uses
        total = self.integrator + 16 * self.kp * vote
        self.code = clamp(total >> CODE_SHIFT, 0, CODE_MAX)
        return self.code


@dataclass
class LoopStep:
    vote: int
    integrator: int
    code: int


def loop_trace(words, kp=DEFAULT_KP, ki=DEFAULT_KI, enable=None, previous_data=0):
    loop = WireLoop(kp, ki)
    steps = []
    previous = previous_data
    for n, (data, edge) in enumerate(words):
        vote = phase_vote(data, edge, previous)
        enabled = True if enable is None else bool(enable[n])
        code = loop.update(vote, enabled)
        steps.append(LoopStep(vote, loop.integrator, code))
        previous = data
    return steps


def loop_codes(words, kp=DEFAULT_KP, ki=DEFAULT_KI, enable=None, previous_data=0):
    steps = loop_trace(words, kp, ki, enable, previous_data)
    reset_code = INTEGRATOR_RESET >> CODE_SHIFT
    codes = [reset_code] * min(PIPELINE_CYCLES, len(steps))
    codes += [step.code for step in steps[:len(steps) - PIPELINE_CYCLES]]
    return codes
