# ============================================================================
# elastic.py : folded Gray pointers and buffer timing
# ============================================================================

import random
from dataclasses import dataclass, field

GRAY_BITS      = 5
DEPTHS         = range(6, 13)
WORD_PERIOD_FS = 1_000_000
CORE_EDGE_NUM  = 8_000_000
CORE_EDGE_DEN  = 9
CADENCE_LENGTH = 9
CADENCE_IDLE   = 8


# ----------------------------------------------------------------------------
# Pointer codes
# ----------------------------------------------------------------------------

def reflected_gray(i):
    return i ^ (i >> 1)


def folded_gray(depth):
    top = 1 << GRAY_BITS
    return [reflected_gray(i) for i in range(depth)] + \
           [reflected_gray(i) for i in range(top - depth, top)]


def plain_gray(modulus):
    return [reflected_gray(i) for i in range(modulus)]


def gray_step_faults(codes):
    # every step, the wrap included, must change exactly one bit
    faults = []
    for i, code in enumerate(codes):
        following = codes[(i + 1) % len(codes)]
        changed = bin(code ^ following).count("1")
        if changed != 1:
            faults.append((i, code, following, changed))
    if len(set(codes)) != len(codes):
        faults.append(("repeated codes", None, None, None))
    return faults


# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

def core_edge_time(k):
    # Edge k of core_clk in fs. Flooring keeps the 9/8 ratio exact over any run.
    return k * CORE_EDGE_NUM // CORE_EDGE_DEN


def first_core_edge_after(time_fs):
    k = max(0, time_fs * CORE_EDGE_DEN // CORE_EDGE_NUM)
    while k > 0 and core_edge_time(k - 1) > time_fs:
        k -= 1
    while core_edge_time(k) <= time_fs:
        k += 1
    return k


def first_word_edge_after(time_fs, start_fs):
    # index n of the first edge start_fs + n * period later than time_fs
    return (time_fs - start_fs) // WORD_PERIOD_FS + 1


def cadence_read(k):
    return k % CADENCE_LENGTH != CADENCE_IDLE


# ----------------------------------------------------------------------------
# Lane timing model
# ----------------------------------------------------------------------------

@dataclass
class DeskewResult:
    go_cycle: int | None
    overflow: list = field(default_factory=list)
    underflow: list = field(default_factory=list)
    corrupt: list = field(default_factory=list)
    max_write_fill: list = field(default_factory=list)
    min_read_fill: list = field(default_factory=list)

    @property
    def failed(self):
        return self.go_cycle is None or any(self.overflow) or any(self.underflow)


def _slip_function(mode, rng, window_fs):
    def allowed(distance_fs):
        return window_fs is None or distance_fs < window_fs

    if mode == "late":
        return lambda distance_fs: 1 if allowed(distance_fs) else 0
    if mode == "early":
        return lambda distance_fs: 0
    if mode == "random":
        return lambda distance_fs: rng.randint(0, 1) if allowed(distance_fs) else 0
    raise ValueError(mode)


def simulate_lanes(start_times, depth, target, read_start=2, sync_stages=2,
                   slip="late", slip_window_fs=None, cycles_after_go=4 * CADENCE_LENGTH,
                   seed=1, limit_cycles=None):
    """Lane l writes frame word n at start_times[l] + n ns (times in fs).

    A crossing event is seen by the destination stages - 1 cycles after the
    first destination edge that follows it, or one cycle later when it slips.
    With slip_window_fs set, only an event that closely precedes that edge
    can slip. slip is "late", "early", "random" or "early_then_late"; the
    last takes write pointer crossings early until the read start decision
    and late after it, which is the worst case for underflow.
    """
    rng = random.Random(seed)
    lanes = len(start_times)
    if limit_cycles is None:
        limit_cycles = first_core_edge_after(max(start_times)) + 64
    end_fs = core_edge_time(limit_cycles + read_start + cycles_after_go + 8)
    writes = [(end_fs - start) // WORD_PERIOD_FS for start in start_times]

    # write pointer crossings, as the first core cycle that sees each write
    wptr_slip = _slip_function("early" if slip == "early_then_late" else slip, rng,
                               slip_window_fs)
    late_slip = _slip_function("late", rng, slip_window_fs)
    early_seen = []
    late_seen = []
    seen = []
    for lane, start in enumerate(start_times):
        early_lane = []
        late_lane = []
        chosen_lane = []
        for n in range(writes[lane]):
            write_fs = start + n * WORD_PERIOD_FS
            edge = first_core_edge_after(write_fs)
            distance = core_edge_time(edge) - write_fs
            cycle = edge + sync_stages - 1
            early_lane.append(cycle)
            late_lane.append(cycle + late_slip(distance))
            chosen_lane.append(cycle + wptr_slip(distance))
        early_seen.append(early_lane)
        late_seen.append(late_lane)
        seen.append(chosen_lane)

    def sync_count(lane, k):
        count = 0
        for cycle in seen[lane]:
            if cycle > k:
                break
            count += 1
        return count

    # read side, one core cycle at a time
    reads = []
    go_cycle = None
    ready_cycle = None
    underflow = [False] * lanes
    min_read_fill = [None] * lanes
    k = 0
    while go_cycle is None or k < go_cycle + cycles_after_go:
        if go_cycle is None and k > limit_cycles:
            return DeskewResult(None, [False] * lanes, [False] * lanes, [False] * lanes)

        fills = [sync_count(lane, k) - len(reads) for lane in range(lanes)]
        if ready_cycle is None and min(fills) >= target:
            ready_cycle = k
            go_cycle = k + read_start
            if slip == "early_then_late":
                for lane in range(lanes):
                    seen[lane] = [early if early <= k else late
                                  for early, late in zip(early_seen[lane], late_seen[lane])]

        if go_cycle is not None and k >= go_cycle and cadence_read(k):
            for lane in range(lanes):
                if fills[lane] <= 0:
                    underflow[lane] = True
                if min_read_fill[lane] is None or fills[lane] < min_read_fill[lane]:
                    min_read_fill[lane] = fills[lane]
            reads.append(core_edge_time(k + 1))
        k += 1

    # write side, with the read pointer crossing into each lane's word clock
    rptr_slip = _slip_function("late" if slip == "early_then_late" else slip, rng,
                               slip_window_fs)
    last_write_fs = core_edge_time(k)
    overflow = [False] * lanes
    corrupt = [False] * lanes
    max_write_fill = [0] * lanes
    for lane, start in enumerate(start_times):
        visible = []
        for read_fs in reads:
            edge = first_word_edge_after(read_fs, start)
            distance = start + edge * WORD_PERIOD_FS - read_fs
            visible.append(edge + rptr_slip(distance) + sync_stages - 1)

        passed = 0
        n = 0
        while start + n * WORD_PERIOD_FS <= last_write_fs:
            while passed < len(visible) and visible[passed] <= n - 1:
                passed += 1
            fill = n - passed
            max_write_fill[lane] = max(max_write_fill[lane], fill)
            if fill >= depth:
                overflow[lane] = True

            # word n - depth must have been read before word n lands on it
            old = n - depth
            write_fs = start + n * WORD_PERIOD_FS
            if old >= 0 and (old >= len(reads) or reads[old] >= write_fs):
                corrupt[lane] = True
            n += 1

    return DeskewResult(go_cycle, overflow, underflow, corrupt, max_write_fill, min_read_fill)


# ----------------------------------------------------------------------------
# Deskew range
# ----------------------------------------------------------------------------

STEPS_PER_WORD = 9
CADENCE_SPAN   = 8
PHYSICAL_SLIP  = WORD_PERIOD_FS // STEPS_PER_WORD


def lattice_time(step):
    # midpoint of 1/9 ns interval number step, so no write meets a core edge
    return (2 * step + 1) * WORD_PERIOD_FS // (2 * STEPS_PER_WORD)


def skew_failures(skew_steps, depth, target, read_start, sync_stages=2, slip_window_fs=None):
    # The core edges and the cadence repeat every 8 ns, so the earliest lane
    # is swept over 72 positions of 1/9 ns and the latest lane follows it.
    failures = set()
    for step in range(CADENCE_SPAN * STEPS_PER_WORD):
        starts = [lattice_time(step), lattice_time(step + skew_steps)]
        for mode in ("late", "early_then_late"):
            result = simulate_lanes(starts, depth, target, read_start, sync_stages,
                                    mode, slip_window_fs)
            if result.go_cycle is None:
                failures.add("no start")
                continue
            if any(result.underflow):
                failures.add("underflow")
            if any(result.overflow):
                failures.add("overflow")
            if any(result.corrupt):
                failures.add("overwrite")
    return failures


FLAG_FAILURES = {"no start", "underflow", "overflow"}
DATA_FAILURES = {"no start", "underflow", "overwrite"}


def deskew_range(depth, target, read_start, sync_stages=2, slip_window_fs=None):
    """Largest skew, in 1/9 word steps, that never fails, for the overflow
    flag and for real overwrites, and the failures of lanes without skew.
    A range of -1 means lanes without skew already fail."""
    flag_steps = None
    data_steps = None
    unskewed = set()
    skew = 0
    while (flag_steps is None or data_steps is None) and skew <= STEPS_PER_WORD * (depth + 1):
        failures = skew_failures(skew, depth, target, read_start, sync_stages, slip_window_fs)
        if skew == 0:
            unskewed = failures
        if flag_steps is None and failures & FLAG_FAILURES:
            flag_steps = skew - 1
        if data_steps is None and failures & DATA_FAILURES:
            data_steps = skew - 1
        skew += 1
    return flag_steps, data_steps, unskewed
