# ============================================================================
# views_wrapper.tcl
# Port slack of the block as its abstract and timing model
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C rim_top_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C rim_top_fast_1p32V_m40C}
}
lassign [dict get $libraries $corner] cell_library model_library

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views_dir/rim_top.lef
read_liberty $platform/lib/$cell_library.lib
read_liberty $views_dir/$model_library.lib
read_verilog $views_dir/check/rim_wrapper.v
link_design rim_wrapper

if {[get_property [get_cells u_block] ref_name] ne "rim_top"} {
    error "views_wrapper: u_block is not the rim_top model"
}
read_sdc $views_dir/check/wrapper_$corner.sdc

# ---------------------------------------------------------------------------
# Port slack
# ---------------------------------------------------------------------------
set out [open $views_dir/check/wrapper_$corner.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $out [format "slack   %-24s %10s %10s" [get_full_name $port] $setup $hold]
}
close $out
