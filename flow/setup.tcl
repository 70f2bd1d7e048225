# ============================================================================
# setup.tcl
# Libraries, netlist and constraints for the layout
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_256x64_c2_bm_bist
set build_dir $::env(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set from_database [info exists ::env(FLOW_DB)]
if {$from_database} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design rim_top
}

# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair and the enable gets its buffer tree. Sign-off holds both by mode.
set ::scan_free 1
read_sdc constraints/rim_top.func.sdc

# ---------------------------------------------------------------------------
# Parasitics and cells
# ---------------------------------------------------------------------------
source $platform/setRC.tcl

# Latches, three-state drivers and the cells that the kit sets aside stay out.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Tracks, and so the routing layers, come with the floorplan.
if {$from_database} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# ---------------------------------------------------------------------------
# Stage output
# ---------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
