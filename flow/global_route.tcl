# ============================================================================
# global_route.tcl
# Global route of the placed design for its congestion
# ============================================================================

source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The reserves of route.tcl, so that the overflow compares with the route
# stage. Nothing is repaired and the clocks are still ideal.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# An overfull design would end the route in an error, so overflow is kept
# and reported instead.
set congestion_report $report_dir/place_congestion.rpt
close [open $congestion_report w]
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/place_route_wns.txt
report_wire_length -summary -global_route > $report_dir/place_route_wire.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_route_paths.txt
