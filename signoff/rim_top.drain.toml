# ============================================================================
# rim_top.drain.toml
# Sign-off configuration of rim_top, drain window
# ============================================================================

name    = "rim_top"
include = ["signoff/rim_top.limits.toml", "signoff/rim_top.common.toml", "signoff/rim_top.sources.toml"]

[power]
from_ns = "drain_start_ns"
to_ns   = "drain_end_ns"
