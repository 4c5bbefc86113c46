# ============================================================================
# eyescan.py : eye-scan bins, histogram layout and run analysis
# ============================================================================

from dataclasses import dataclass

PHASES         = 32
VOLTAGES       = 16
BIN_MAX        = (1 << 32) - 1
WORDS_PER_ROW  = PHASES // 2
RAM_WORDS      = 128
DEFAULT_MARGIN = 8


# ----------------------------------------------------------------------------
# Bins and memory layout
# ----------------------------------------------------------------------------

def accumulate_bin(counts, dwell):
    # a DWELL of 0 counts as 1
    total = sum(counts[:max(dwell, 1)])
    return min(total, BIN_MAX)


def scan_bins(error_function):
    return [[error_function(v, p) for p in range(PHASES)] for v in range(VOLTAGES)]


def bin_word_index(voltage, phase):
    return voltage * WORDS_PER_ROW + phase // 2


def histogram_words(bins):
    words = []
    for v in range(VOLTAGES):
        for k in range(WORDS_PER_ROW):
            words.append(min(bins[v][2 * k], BIN_MAX) | (min(bins[v][2 * k + 1], BIN_MAX) << 32))
    return words


def histogram_memories(bins):
    # voltages 0 to 7 in the first memory, 8 to 15 in the second
    words = histogram_words(bins)
    return words[:RAM_WORDS], words[RAM_WORDS:]


def flags_to_bins(row_flags):
    return [[(row >> p) & 1 for p in range(PHASES)] for row in row_flags]


def bins_to_flags(bins):
    return [sum((1 << p) for p in range(PHASES) if bins[v][p]) for v in range(VOLTAGES)]


# ----------------------------------------------------------------------------
# Run analysis
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class EyeResult:
    center: int
    width: int
    row: int
    clip_low: bool
    clip_high: bool
    valid: bool = True

    def encode(self):
        return (self.center
                | self.width << 5
                | self.row << 11
                | int(self.clip_low) << 15
                | int(self.clip_high) << 16
                | int(self.valid) << 31)

    @classmethod
    def decode(cls, word):
        return cls(center=word & 0x1F,
                   width=(word >> 5) & 0x3F,
                   row=(word >> 11) & 0xF,
                   clip_low=bool((word >> 15) & 1),
                   clip_high=bool((word >> 16) & 1),
                   valid=bool((word >> 31) & 1))


def result_from_run(first, width, row):
    if width == 0:
        return EyeResult(0, 0, 0, False, False)
    last = first + width - 1
    return EyeResult((first + last) // 2, width, row, first == 0, last == PHASES - 1)


def analyse_bins(bins):
    best_first, best_width, best_row = 0, 0, 0
    for v in range(VOLTAGES):
        p = 0
        while p < PHASES:
            if bins[v][p] != 0:
                p += 1
                continue
            first = p
            while p < PHASES and bins[v][p] == 0:
                p += 1

            # a later run of equal length never replaces the first one
            if p - first > best_width:
                best_first, best_width, best_row = first, p - first, v
    return result_from_run(best_first, best_width, best_row)


def analyse_words(words):
    # one 64-bit word per cycle, row by row, as the slice reads its memories
    best_first, best_width, best_row = 0, 0, 0
    run_first, run_width = 0, 0
    for index, word in enumerate(words):
        row, pair = divmod(index, WORDS_PER_ROW)
        if pair == 0:
            run_width = 0
        for half in range(2):
            phase = 2 * pair + half
            if (word >> (32 * half)) & BIN_MAX == 0:
                if run_width == 0:
                    run_first = phase
                run_width += 1
                if run_width > best_width:
                    best_first, best_width, best_row = run_first, run_width, row
            else:
                run_width = 0
    return result_from_run(best_first, best_width, best_row)


def wire_failed(result, margin=DEFAULT_MARGIN):
    return result.width < margin or result.width == PHASES
