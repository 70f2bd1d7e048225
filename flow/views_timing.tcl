# ============================================================================
# views_timing.tcl
# Liberty timing model of one corner, and the block's port slack
# ============================================================================

set ::clock_tree_built 1
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_256x64_c2_bm_bist
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)

# ---------------------------------------------------------------------------
# One corner only
# ---------------------------------------------------------------------------
# With both corners loaded the model of the fast corner takes the slow
# clock-to-output, so each corner is written in a session of its own.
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

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# The model's constraints are the functional ones without set_driving_cell.
# A driving cell on the clock port would be counted into every arc.
set ::scan_free 0
read_sdc $views_dir/model/rim_top.func.sdc

set model_name rim_top_[string map {sg13g2_stdcell_ {}} $cell_library]
set model_path $views_dir/$model_name.lib
write_timing_model -library_name $model_name -cell_name rim_top $model_path

# The writer gives the cell the sum of its instances' areas, fillers
# included. The chip places the block by its outline, so the model takes the
# outline's area instead.
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set file [open $model_path r]
set text [read $file]
close $file
if {[regsub -line {^(    area : )[0-9.]+;} $text "\\1[format %.3f $outline];" text] != 1} {
    error "views_timing: no cell area in $model_path"
}
set file [open $model_path w]
puts -nonewline $file $text
close $file

# ---------------------------------------------------------------------------
# Port slack of the block itself
# ---------------------------------------------------------------------------
# The driving cells go back in, so that the slack is the block's own as
# sign-off times it. Budgets count from the early and late arrival at the
# reference register of each clock, which the wrapper needs as well.
read_sdc $views_dir/model/drive.sdc

set out [open $views_dir/check/block_$corner.txt w]
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text {report_arrival -digits 6 $reference}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "views_timing: no rising arrival at [get_full_name $reference]: $text"
    }
    puts $out [format "latency %-24s %10.4f" $clock [mean_clock_arrival $clock]]
    puts $out [format "arrival %-24s %10.4f %10.4f" $clock $early $late]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $out [format "slack   %-24s %10s %10s" [get_full_name $port] $setup $hold]
}
puts $out [format "worst   %-24s %10.4f %10.4f" func \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
