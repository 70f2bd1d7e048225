# ============================================================================
# synth_proof_unit.tcl
# Synthesis of one proof unit at the slow corner
# ============================================================================
# Run from the project root: gatesyn tools/synth_proof_unit.tcl OUT_DIR TOP THREADS RTL_FILES..

lassign $argv out_dir top threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Same cell set as the block
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top

# The unit has no constraints of its own, so it is built for area.
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

write_verilog $out_dir/$top.v

report_results
report_design_area
