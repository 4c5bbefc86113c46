# ============================================================================
# __init__.py : D2DRX reference model package
# ============================================================================

from . import elastic, eyescan, loop, mgmt, prbs, repair, training

__all__ = ["elastic", "eyescan", "loop", "mgmt", "prbs", "repair", "training"]
