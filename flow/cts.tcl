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
# holds at most 8 sinks. clk and ring_clk get a tree each, and the branches
# of the clock gates are balanced against the free registers of clk.
# The tree builder puts the SRAM clock pins on a macro tree of their own,
# which clocked them 1.3 ns ahead of the registers. They are taken off clk
# for the build and tapped afterwards one level above the register leaves.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set pin [$inst findITerm A_CLK]
        $pin disconnect
        lappend sram_clock_pins $pin
    }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8
report_cts -out_file $report_dir/cts_tree.txt

# Each SRAM joins the clk tree net, above one of the six leaf buffers
# nearest to its pin, whose arrival is closest to 0.4 ns ahead of the mean
# register leaf and which has room under the fanout limit of 8. Taking the
# nearest leaf's chain alone once tapped two store slices 1.0 ns ahead, where
# that chain had room only high in the tree (runs R42).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {inst} {
    get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] arrival_max_rise
}

# Leaf buffers are the clk tree buffers that drive registers. Their names
# don't tell, since the builder also names trunk buffers clkbuf_leaf_*.
# Only leaves on the free clock count: a tap behind a clock gate would stop
# the SRAM with the gated registers.
proc clock_pin {inst output} {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
        if {[$pin isOutputSignal] == $output} {
            return $pin
        }
    }
    error "no clock [expr {$output ? {output} : {input}}] on [$inst getName]"
}

proc on_free_clock {buffer} {
    while {[string match clkbuf_* [$buffer getName]]} {
        set driver [[[clock_pin $buffer 0] getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return 1
        }
        set buffer [$driver getInst]
    }
    return 0
}

set leaf_buffers {}
set leaf_sum 0.0
set leaf_count 0
foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match clkbuf_* $name] || [string match *_ring_clk $name] || ![string match *_clk $name]} continue
    if {![on_free_clock $buffer]} continue
    set registers 0
    foreach sink [[[clock_pin $buffer 1] getNet] getITerms] {
        set inst [$sink getInst]
        if {[$sink isOutputSignal] || [string match clkbuf_* [$inst getName]]} continue
        set sink_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$sink getMTerm] getName]"]
        set leaf_sum [expr {$leaf_sum + [get_property $sink_pin arrival_max_rise]}]
        incr leaf_count
        incr registers
    }
    if {$registers} {
        lappend leaf_buffers $buffer
    }
}
set tap_target [expr {$leaf_sum / $leaf_count - 0.4}]
puts "clk register leaves: $leaf_count, mean arrival [format %.3f [expr {$leaf_sum / $leaf_count}]] ns, SRAM tap aimed at [format %.3f $tap_target] ns"

foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $buffer]
    }
    set chosen {}
    set best_miss 1e9
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 5] {
        set buffer [lindex $entry 1]
        while {[string match clkbuf_* [$buffer getName]]} {
            set net [[clock_pin $buffer 0] getNet]
            set miss [expr {abs([clock_arrival $buffer] - $tap_target)}]
            if {[llength [$net getITerms]] <= 8 && $miss < $best_miss} {
                set chosen $net
                set best_miss $miss
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} break
            set buffer [$driver getInst]
        }
    }
    if {$chosen eq {}} {
        error "no clock net with room for [[$pin getInst] getName]"
    }
    $pin connect $chosen
}

# A tap can land on a net that the builder drives with a small buffer high in
# the tree. On the 1.2 layout a buf_1 drove one macro clock pin 200 um away
# at 0.60 ns of slew, over the macro's limit of 0.595 ns (runs R38). Every
# driver of a tapped net is raised to buf_8.
foreach pin $sram_clock_pins {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set driver [$driver getInst]
    if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        replace_cell [get_cells [$driver getName]] sg13g2_buf_8
    }
}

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
