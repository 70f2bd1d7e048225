# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

proc worst {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

set rerouted 0

proc route_changed_nets {} {
    set ::rerouted 1
    detailed_route -output_drc $::report_dir/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    foreach round {1 2 3} {
        if {[check_antennas] == 0} break
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $::report_dir/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    }
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# Some nets read up to 0.7 ns slower once extracted than on global routes,
# and every detailed route moves wires again, which once cost 0.19 ns of
# setup in one round. Each round extracts, repairs what misses with 0.1 ns in
# hand, and routes the touched nets, until setup and hold hold with a small
# margin or three repairs are spent. The last extraction only measures.
set rounds [open $report_dir/eco_rounds.txt w]
foreach round {1 2 3 4} {
    extract_wires $build_dir/4_eco.spef
    set setup [worst slow max]
    set hold  [worst fast min]
    puts $rounds [format "round %d  setup %8.3f  hold %8.3f" $round $setup $hold]
    flush $rounds
    if {($setup >= 0.05 && $hold >= 0.02) || $round == 4} break

    global_route -start_incremental
    repair_design -cap_margin 10
    repair_timing -setup -setup_margin 0.1
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental
    route_changed_nets
}
close $rounds

# The router's count stands only where this stage routed; otherwise the
# route stage's count is left as it is.
if {$rerouted} {
    set drc_file [open $report_dir/route_drc_count.txt w]
    puts $drc_file "detailed route violations: [detailed_route_num_drvs]"
    close $drc_file
}

check_antennas -report_file $report_dir/route_antennas.txt
save_stage 4_eco
