# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set placement_density 0.68

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------
# A quick placement without timing gives the flop locations for the chains.
global_placement -density $placement_density -skip_nesterov_place
stitch_scan_chains
save_stage 2_1_stitched

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $placement_density
save_stage 2_2_global

# The regions of the floorplan fence the engines and the profile output
# during global placement only. The legalizer clears every other cell out
# of a region and the tree builder puts none of its buffers into one, so
# kept into the tree stage they would keep each engine's clock buffers
# outside it. Legalization and repair moved no register more than 6 um out
# of its region (runs R27), and the floorplan check holds them to 10 um.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Electrical and setup repair, legalization
# ---------------------------------------------------------------------------
# A buffer on every port, so that no port drives or loads logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup
save_stage 2_3_repaired

detailed_placement

# Legalization can push a cell out of a full channel: with three engines it
# moved a bank read select 160 um and that read missed by 1.04 ns (runs R29).
# A short repair on the legal placement brings such paths back.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Supply nets in one piece
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not in one piece"
    }
}
save_stage 2_place
write_verilog $build_dir/2_place.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max -digits 3 > $report_dir/place_wns.txt
report_tns         -max -digits 3 > $report_dir/place_tns.txt
report_worst_slack -min -digits 3 > $report_dir/place_hold.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt
report_design_area > $report_dir/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
