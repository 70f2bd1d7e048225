# ============================================================================
# rim_top.toml
# Sign-off configuration of rim_top, accumulation window
# ============================================================================

include = ["signoff/rim_top.limits.toml", "signoff/rim_top.common.toml", "signoff/rim_top.sources.toml"]

# ---------------------------------------------------------------------------
# Power window
# ---------------------------------------------------------------------------
# Power and IR drop are judged on two windows of the workload run, never on
# their average. This file takes the accumulation of the dwell, and
# rim_top.drain.toml the drain up to the last beat of the profile.
[power]
from_ns = "accumulation_start_ns"
to_ns   = "accumulation_end_ns"

# ---------------------------------------------------------------------------
# Faults of this block
# ---------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/bank_read_two_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_before_sync.patch"
build = "make netlist-def THREADS_FLOW=4"
fails = "crossings"

[[fault]]
patch = "tests/faults/gate_off_with_packet.patch"
fails = "bench"
