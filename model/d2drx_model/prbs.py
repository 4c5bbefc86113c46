# ============================================================================
# prbs.py : PRBS-15 training frames, serializer and aligner
# ============================================================================

from dataclasses import dataclass
from functools import lru_cache

WORD_BITS   = 16
WORD_MASK   = 0xFFFF
PRBS_PERIOD = 32767
FRAME_WORDS = 2048
LOCK_WORDS  = 4160
EOT_WORD    = 0xFFFF
PATTERNS    = 18


# ----------------------------------------------------------------------------
# Generator and frames
# ----------------------------------------------------------------------------

def pattern_seed(n):
    return (0x2AAA ^ (n * 0x0111)) & 0x7FFF


def prbs_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> 14) & 1
        feedback = out ^ ((state >> 13) & 1)
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(out)
    return bits


def bits_to_words(bits):
    words = []
    for j in range(len(bits) // WORD_BITS):
        word = 0
        for i in range(WORD_BITS):
            word |= bits[WORD_BITS * j + i] << i
        words.append(word)
    return words


def words_to_int(words):
    value = 0
    for j, word in enumerate(words):
        value |= word << (WORD_BITS * j)
    return value


def int_to_words(value, count):
    return [(value >> (WORD_BITS * j)) & WORD_MASK for j in range(count)]


@lru_cache(maxsize=None)
def frame_words(n):
    return tuple(bits_to_words(prbs_bits(pattern_seed(n), FRAME_WORDS * WORD_BITS)))


def frame_stream(n, frames, start_word=0):
    frame = frame_words(n)
    total = frames * FRAME_WORDS
    return [frame[(start_word + j) % FRAME_WORDS] for j in range(total)]


# ----------------------------------------------------------------------------
# Serializer
# ----------------------------------------------------------------------------

def delay_lane(words, delay_bits, history=0):
    # history holds the delay_bits bits sent before words[0], earliest in bit 0
    value = words_to_int(words) << delay_bits
    value |= history & ((1 << delay_bits) - 1)
    return int_to_words(value, len(words))


def delay_stream(words, delay_bits, lead_words):
    # Delay the tail of a stream, using its own head as the bits sent before.
    value = words_to_int(words) << delay_bits
    return int_to_words(value, len(words))[lead_words:]


def contains_word(words, value):
    # True when value appears at any bit offset of the concatenated words
    stream = words_to_int(words)
    for position in range(WORD_BITS * (len(words) - 1) + 1):
        if (stream >> position) & WORD_MASK == value:
            return True
    return False


# ----------------------------------------------------------------------------
# Aligner
# ----------------------------------------------------------------------------

@dataclass
class AlignResult:
    aligned: bool
    offset: int | None
    first_word: int | None
    word: int


class Aligner:
    def __init__(self, pattern, previous=0):
        self.frame = frame_words(pattern)
        self.previous = previous
        self.offset = None
        self.expected = 0
        self.first_word = None
        self.count = 0
        self.aligned = False
        self.timed_out = False

    def _candidate(self, window, offset):
        return (window >> offset) & WORD_MASK

    def _search(self, window):
        # lowest offset wins when the first word appears twice in a window
        for offset in range(WORD_BITS):
            if self._candidate(window, offset) == self.frame[0]:
                self.offset = offset
                self.expected = 1
                self.first_word = self.count
                return
        self.offset = None

    def step(self, word):
        window = self.previous | (word << WORD_BITS)
        self.previous = word

        if not self.aligned and not self.timed_out:
            if self.offset is None:
                self._search(window)
            elif self._candidate(window, self.offset) != self.frame[self.expected]:
                self._search(window)
            elif self.expected == 0:
                self.aligned = True
                self.word = self.count
            else:
                self.expected = (self.expected + 1) % FRAME_WORDS

        self.count += 1
        if not self.aligned and self.count >= LOCK_WORDS:
            self.timed_out = True


def align(pattern, words, previous=0):
    aligner = Aligner(pattern, previous)
    for word in words[:LOCK_WORDS]:
        aligner.step(word)
        if aligner.aligned:
            return AlignResult(True, aligner.offset, aligner.first_word, aligner.word)
    return AlignResult(False, None, None, LOCK_WORDS)


def aligned_words(words, offset, previous=0):
    out = []
    for word in words:
        window = previous | (word << WORD_BITS)
        out.append((window >> offset) & WORD_MASK)
        previous = word
    return out
