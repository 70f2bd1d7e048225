# ============================================================================
# finish.tcl
# Filler cells, final checks and the sign-off layout
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# Plain fillers only: the decap cells break the kit's Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/finish_placement.txt
check_antennas -report_file $report_dir/finish_antennas.txt
save_stage final
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_wires $build_dir/final.spef

set summary [open $report_dir/finish_slack.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts $summary [format "%-5s %-4s worst %8.3f  total %10.3f" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/finish_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/finish_hold_paths.txt
report_design_area > $report_dir/finish_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.txt
