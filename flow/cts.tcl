# ============================================================================
# cts.tcl
# Clock trees and timing repair behind them
# ============================================================================

source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds at most 8 sinks. clk and ring_clk get a tree each, and the engine
# clock gate's branch is balanced against the free registers of clk.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8
report_cts -out_file $report_dir/cts_tree.txt

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/rim_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -slack_max 0.1 -group_path_count 100000 -format end \
    > $report_dir/cts_sram_hold_before.txt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Hold into the SRAM inputs gets 0.1 ns in hand, since the macros' hold
# window is wide and their input slews vary after routing.
repair_timing -setup
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
save_stage 3_cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement

set summary [open $report_dir/cts_slack.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts $summary [format "%-5s %-4s worst %8.3f  total %10.3f" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_slow_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_fast_paths.txt
report_checks -path_delay min -to $sram_inputs -slack_max 0.1 -group_path_count 100000 -format end \
    > $report_dir/cts_sram_hold_after.txt
report_clock_skew -digits 3 > $report_dir/cts_skew.txt
report_clock_latency -digits 3 > $report_dir/cts_latency.txt
report_design_area > $report_dir/cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
