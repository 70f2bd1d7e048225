# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal2 and Metal3 keep tracks in reserve for the detailed router. At the
# larger reserves of 0.65 and 0.5 the engine and accumulator logic east of
# the covariance column overflowed by 6,460 tracks and the detours cost
# 1 ns of setup. In the frozen outline the engine's slot register logic
# overflowed Metal2 and Metal4 at 0.4 and 0.1 (runs R11), so those two are
# cut further.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The report lists the gcells over their adjusted capacity. Every later
# incremental route writes it again, but only where it finds overflow, so
# each one starts from an empty file. The first route and the state before
# detailed routing are kept apart.
set congestion_report $report_dir/route_congestion_work.rpt
close [open $congestion_report w]
global_route -congestion_report_file $congestion_report -verbose
file copy -force $congestion_report $report_dir/route_congestion_first.rpt

proc end_incremental_route {} {
    close [open $::congestion_report w]
    global_route -end_incremental
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# Each repair reroutes the nets it touched, and in crowded places the new
# routes take detours that cost setup again, so the repair runs in three
# rounds. Hold into the SRAM inputs keeps the 0.1 ns of the tree stage.
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
detailed_placement
end_incremental_route

foreach round {1 2 3} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    end_incremental_route
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
close [open $congestion_report w]
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas_global.txt

# ---------------------------------------------------------------------------
# Timing on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

set summary [open $report_dir/route_global_slack.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts $summary [format "%-5s %-4s worst %8.3f  total %10.3f" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/route_global_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/route_global_hold_paths.txt
report_wire_length -summary -global_route > $report_dir/route_global_wire.txt
report_design_area > $report_dir/route_global_area.txt
save_stage 4_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Detailed routing takes most of the run, so it starts only within 0.3 ns
# of setup at the slow corner.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_worst < -0.3} {
    error "no detailed route: setup worst slack $setup_worst ns on global routes"
}
file copy -force $congestion_report $report_dir/route_congestion.rpt

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Detailed wires differ from the global ones, so antennas are checked again
# and cured with diodes and another pass of the router.
foreach round {1 2 3} {
    if {[check_antennas] == 0} break
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

set drc_file [open $report_dir/route_drc_count.txt w]
puts $drc_file "detailed route violations: [detailed_route_num_drvs]"
close $drc_file

check_antennas -report_file $report_dir/route_antennas.txt

save_stage 4_route
