# ============================================================================
# views_sdc.tcl
# Worst slack of the routed block under a hand-off SDC
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_256x64_c2_bm_bist
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)
set mode      $::env(VIEWS_MODE)

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library sram_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/$cell_library.lib
read_liberty $platform/lib/${sram}_$sram_corner.lib
read_db $::env(FLOW_DB)
read_spef $views_dir/rim_top.$corner.spef

# The hand-off SDC is read as a chip would read it, without the helper
# procedures of the committed constraints.
read_sdc $views_dir/rim_top.$mode.sdc

set out [open $views_dir/check/sdc_${mode}_$corner.txt w]
puts $out [format "worst   %-24s %10.4f %10.4f" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
