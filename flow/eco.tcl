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
# Port buffers
# ---------------------------------------------------------------------------
# Timing repair after the tree once removed the buffer behind ring_rst_n,
# which sign-off's electrical check fails (runs R17). Every port other than
# a clock must meet exactly one buffer, so one is put back where it is
# missing and its nets are routed. Hold delay cells count as buffers, and
# antenna diodes are left out of the count.
proc is_buffer_or_delay {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc buffer_bare_ports {} {
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$net getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} continue
        set pins [lmap pin [$net getITerms] {
            expr {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]] ? [continue] : $pin}
        }]
        if {[$port getIoType] eq "INPUT"} {
            set bare [expr {[llength $pins] != 1 || ![is_buffer_or_delay [[lindex $pins 0] getInst]]}]
        } else {
            set driver [$net getFirstOutput]
            set bare [expr {[llength $pins] != 1 || $driver eq "NULL" || ![is_buffer_or_delay [$driver getInst]]}]
        }
        if {$bare} {
            puts "eco: buffer for port [$port getName]"
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name port_buffer
            incr count
        }
    }
    return $count
}

global_route -start_incremental
set bare_ports [buffer_bare_ports]
detailed_placement
global_route -end_incremental
if {$bare_ports} {
    route_changed_nets
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# Some nets read up to 0.7 ns slower once extracted than on global routes,
# and every detailed route moves wires again, which once cost 0.19 ns of
# setup in one round. Each round extracts, repairs what misses with 0.1 ns in
# hand, and routes the touched nets, until setup and hold hold with a small
# margin or three repairs are spent. The last extraction only measures.
# Repair settings of the router's own, kept with the other tool files
if {[info exists ::env(FLOW_ECO_SETTINGS)]} {
    source $::env(FLOW_ECO_SETTINGS)
}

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

# ---------------------------------------------------------------------------
# Weak drivers on late paths
# ---------------------------------------------------------------------------
# A cell whose kit family has no larger size (nand3, for one) can be left
# driving a long wire on a late path, which the repair above neither sizes
# nor buffers: on the 1.2 layout a nand3_1 with a 1.6 ns output slew held
# setup at -0.087 ns through four rounds (runs R37). Each cell whose output
# slew exceeds 0.5 ns, on a path with less than the 0.05 ns that the rounds
# above aim for, gets a buffer at its output. The repair also leaves small
# buffers of its own and single-drive flops on such paths, since it weighs
# their larger size against area: buf_1 repeaters with five or six loads
# and 0.6 ns slews held setup at -0.085 ns (runs R42). A buffer or scan flop
# whose output slew exceeds 0.4 ns there takes the next larger size.
set larger_size {
    sg13g2_buf_1     sg13g2_buf_4
    sg13g2_buf_2     sg13g2_buf_4
    sg13g2_buf_4     sg13g2_buf_8
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set weak_round 0
while {[worst slow max] < 0.05 && $weak_round < 4} {
    incr weak_round
    set late_paths $report_dir/eco_late_paths_$weak_round.txt
    report_checks -path_delay max -corner slow -group_path_count 100 -slack_max 0.05 \
        -fields {slew cap fanout} -digits 3 > $late_paths

    # Lines read: fanout, cap, slew, delay, time, edge, pin (cell)
    set nets {}
    set sized {}
    set paths [open $late_paths]
    while {[gets $paths line] >= 0} {
        if {[regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\w+)\s+\((sg13g2_\w+)\)} \
                $line -> slew inst pin master]} {
            set sizable [dict exists $larger_size $master]
            if {($slew > 0.5 && ![string match sg13g2_buf_* $master]) || ($slew > 0.4 && $sizable)} {
                set cell [[ord::get_db_block] findInst $inst]
                if {$cell eq "NULL"} {
                    set cell [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]]
                }
                if {$cell eq "NULL"} {
                    error "eco: no instance $inst in the database"
                }
                if {$sizable} {
                    dict set sized [$cell getName] [dict get $larger_size $master]
                } else {
                    lappend nets [[$cell findITerm $pin] getNet]
                }
            }
        }
    }
    close $paths
    set nets [lsort -unique [lmap net $nets { $net getName }]]
    puts "eco: [llength $nets] weak drivers and [dict size $sized] small drivers on late paths"
    if {![llength $nets] && ![dict size $sized]} break

    global_route -start_incremental
    dict for {name master} $sized {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    set index 0
    foreach net $nets {
        insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_4 \
            -buffer_name weak_buffer_${weak_round}_$index -net_name weak_net_${weak_round}_$index
        incr index
    }
    detailed_placement
    global_route -end_incremental
    route_changed_nets
    extract_wires $build_dir/4_eco.spef
    puts $rounds [format "weak round %d  buffers %3d  sized %3d  setup %8.3f  hold %8.3f" $weak_round \
        [llength $nets] [dict size $sized] [worst slow max] [worst fast min]]
    flush $rounds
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
