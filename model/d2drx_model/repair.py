# ============================================================================
# repair.py : lane repair map and idle-wire patterns
# ============================================================================

WIRES       = 18
LANES       = 16
MAX_RETIRED = 2


def retired_wires(mask):
    if mask >> WIRES:
        raise ValueError(f"mask {mask:#x} has bits above wire {WIRES - 1}")
    return [w for w in range(WIRES) if (mask >> w) & 1]


def lane_wires(mask):
    retired = retired_wires(mask)
    if len(retired) > MAX_RETIRED:
        raise ValueError(f"mask {mask:#x} retires {len(retired)} wires and is never applied")
    carrying = [w for w in range(WIRES) if w not in retired]
    return carrying[:LANES]


def idle_wires(mask):
    used = set(lane_wires(mask))
    return [w for w in range(WIRES) if w not in used]


def wire_patterns(mask):
    patterns = [None] * WIRES
    for lane, wire in enumerate(lane_wires(mask)):
        patterns[wire] = lane

    # idle wires carry patterns 16 and 17 in wire order
    for pattern, wire in zip((LANES, LANES + 1), idle_wires(mask)):
        patterns[wire] = pattern
    return patterns


def mask_of(wires):
    mask = 0
    for w in wires:
        mask |= 1 << w
    return mask
