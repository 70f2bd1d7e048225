# ============================================================================
# synth_breakdown.tcl
# Synthesis that keeps module borders, for area by unit
# ============================================================================
# Run from the project root: gatesyn tools/synth_breakdown.tcl OUT_DIR NUM_ENGINES THREADS RTL_FILES..
# Every module keeps its border but is optimised across it, and the cells are
# then grouped back into their modules, so the figures are close to a flat
# run's and each cell has a unit.

lassign $argv out_dir num_engines threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The SRAM view comes last because the first Liberty file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wire estimate in place of the wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops only. Latches, three-state drivers, delay cells and physical-only
# cells are kept out of the logic.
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
# Registers pair by name with the RTL for the sign-off logic checks, and
# none holds its complement, so equivalence is proved register to register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across
read_rtl -top rim_top -parameter NUM_ENGINES=$num_engines {*}$rtl_files
link_design rim_top

read_sdc -read_dir /opt/signoff constraints/rim_top.func.sdc

# Engine clock gates are instantiated cells and stay as written.
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort medium

write_verilog $out_dir/rim_top.v

report_results
report_design_area
