# ============================================================================
# rim_top.common.toml
# Sign-off settings shared by both power windows
# ============================================================================

design = "design.json"

# Three engines put about 160,000 cells into the layout: every tool gets twice
# its time-out.
patience = 2

# Layout folder: signoff run ... -D layout=build/flow2 judges a trial layout
[vars]
layout = "build/flow"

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
# Port budgets outside the specification's functional limits
# ---------------------------------------------------------------------------
# The specification budgets the functional ports in mode func only. Scan
# ports in func, every port in shift, and the drivers of clocks, resets and
# mode pins are held here to what the constraints write.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "dwell_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "prof_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 30

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 22.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 22.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 20

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/rim_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# make views writes them from the routed database, and make views-commit
# copies them here.
[[rebuilt]]
committed = "views/rim_top.lef"
built     = "$layout/views/rim_top.lef"

[[rebuilt]]
committed = "views/rim_top_slow_1p08V_125C.lib"
built     = "$layout/views/rim_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/rim_top_fast_1p32V_m40C.lib"
built     = "$layout/views/rim_top_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/rim_top.func.sdc"
built     = "$layout/views/rim_top.func.sdc"

[[rebuilt]]
committed = "views/rim_top.shift.sdc"
built     = "$layout/views/rim_top.shift.sdc"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# ---------------------------------------------------------------------------
# Registers that synthesis moved
# ---------------------------------------------------------------------------
# On the gated lane clock of release 1.2, synthesis moves the pair terms'
# clamp flags along the accumulator's delay lines (two flags exist in the
# netlist alone, twelve and the two written flags differ from their RTL
# namesakes, run R39). make equivalence proves the routed netlist equal to the
# RTL with registers unpaired.
[[retimed]]
registers = ["u_cov_acc.shift_flag*", "u_cov_acc.mem_wdata*"]
reason = "synthesis moves the clamp flags of the accumulator's delay lines on the gated lane clock; the project's equivalence job proves the routed netlist equal to the RTL with registers unpaired"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.cfg_req", "u_cfg.cfg_ack", "u_cfg.cfg_valid", "u_cfg.status_req", "u_cfg.status_ack", "u_cfg.core_running"]
reason = "request, acknowledge and configuration-valid levels of the two four-phase handshakes, and the core's run flag that clears the status word during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.commit_copy", "u_cfg.status_hold"]
reason = "commit copy and status word, held stable while the synchronized request enables their capture"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives every reset"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "rim_drain"
text   = ["default: begin"]
reason = "the state register holds only the encodings of the named states, so no input reaches the default item"

[[coverage.exclude]]
module = "rim_scan"
text   = ["scan_phase <= (shift_measured == 3'd0) ? PHASE_ISSUE : PHASE_SHIFT;"]
reason = "a cut of 0 needs S0 below 2^15, but every pivot reciprocal is at least 2^13 (Q7.13, the largest diagonal below 1.0) and later pivots only lower a swept diagonal, so S0 is at least 5 * 2^13; the scan's unit bench drives cuts of 0 directly"

[[coverage.exclude]]
module = "rim_reset_sync"
text   = ["assign rst_out_n = scan_mode ? rst_in_n : stage_second;"]
reason = "the scan bypass of the reset synchronizers is a test-mode path, which the functional bench never selects; the scan shift simulation of the routed netlist (tb/gate) runs with scan_mode high"
