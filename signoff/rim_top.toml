# ============================================================================
# rim_top.toml
# Sign-off configuration of rim_top
# ============================================================================

include = "signoff/rim_top.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rim_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rim_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
[files]
synth = "build/rim_top/synth.v"
odb   = "build/rim_top/final.odb"
gds   = "build/rim_top/final.gds"
