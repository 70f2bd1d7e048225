# ============================================================================
# measure.tcl
# Utilization, clock latency, port skew and straps of a routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

# Reports of an earlier run are removed first, so that a run that stops
# part way leaves no stale figures for the checks to read.
set report_dir $build_dir/reports
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/measure_*.txt]

# The parasitics come from the folder of the database, which need not be the
# output folder, so a reference layout can be measured without writing to it.
set layout_dir [file dirname $::env(FLOW_DB)]
foreach corner {slow fast} {
    set spef $layout_dir/final.$corner.spef
    if {![file exists $spef]} {
        error "measure: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc put {channel name value unit} {
    puts $channel [format "%-34s %-12s %s" $name $value $unit]
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Standard cells are every CORE master but the fillers (CORE_SPACER).
# Antenna diodes and well taps count, and are also listed apart.
set cell_area    0.0
set cell_count   0
set filler_count 0
set filler_area  0.0
set counted      {CORE 0 CORE_ANTENNACELL 0 CORE_WELLTAP 0}
set counted_area {CORE 0.0 CORE_ANTENNACELL 0.0 CORE_WELLTAP 0.0}
set macros       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
        incr filler_count
        set filler_area [expr {$filler_area + $area}]
    } elseif {[string match CORE* $type]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        dict incr counted $type
        dict set counted_area $type [expr {([dict exists $counted_area $type] ? [dict get $counted_area $type] : 0.0) + $area}]
    } else {
        error "measure: $type master [$master getName] is neither a macro nor a standard cell"
    }
}
if {[llength $macros] != 14} {
    error "measure: [llength $macros] macros, expected 14"
}

# Pairs: slice k of the covariance column, and the demodulator macros side by
# side in each of their two rows.
proc macro_name {inst} {
    string map {\\ {}} [$inst getName]
}

set pairs {}
for {set k 0} {$k < 5} {incr k} {
    set pair [lmap inst $macros {
        expr {[string match "u_cov_mem.g_slice\\\[$k\\\].*" [macro_name $inst]] ? $inst : [continue]}
    }]
    lappend pairs $pair
}
set demodulator [lmap inst $macros { expr {[string match u_demod_mem.* [macro_name $inst]] ? $inst : [continue]} }]
set demodulator [lsort -command {apply {{a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    expr {$ya != $yb ? ($ya < $yb ? -1 : 1) : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $demodulator]
foreach {first second} $demodulator {
    lappend pairs [list $first $second]
}
if {[llength $pairs] != 7 || [llength [lsearch -all -not [lmap pair $pairs {llength $pair}] 2]]} {
    error "measure: macro pairs are not seven of two: [lmap pair $pairs {lmap inst $pair {macro_name $inst}}]"
}

# Each pair box takes both macros, their channel and a 10 um halo, clipped
# to the core. Boxes are added up as a union in case two of them overlap.
set halo 10.0
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]

set boxes {}
set unclipped_area 0.0
foreach pair $pairs {
    lassign [lmap inst $pair {$inst getBBox}] a b
    set x0 [expr {[microns [expr {min([$a xMin], [$b xMin])}]] - $halo}]
    set y0 [expr {[microns [expr {min([$a yMin], [$b yMin])}]] - $halo}]
    set x1 [expr {[microns [expr {max([$a xMax], [$b xMax])}]] + $halo}]
    set y1 [expr {[microns [expr {max([$a yMax], [$b yMax])}]] + $halo}]
    set unclipped_area [expr {$unclipped_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend boxes [list [expr {max($x0, [lindex $core_box 0])}] [expr {max($y0, [lindex $core_box 1])}] \
                        [expr {min($x1, [lindex $core_box 2])}] [expr {min($y1, [lindex $core_box 3])}]]
}

set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set pair_area 0.0
foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set xm [expr {($xa + $xb) / 2}]
        set ym [expr {($ya + $yb) / 2}]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$xm > $bx0 && $xm < $bx1 && $ym > $by0 && $ym < $by1} {
                set pair_area [expr {$pair_area + ($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}

set free_area [expr {$core_area - $pair_area}]
set out [open $report_dir/measure_utilization.txt w]
put $out utilization               [format %.4f [expr {$cell_area / $free_area}]] ratio
put $out core_area                 [format %.1f $core_area] um2
put $out core_width                [format %.2f [expr {[lindex $core_box 2] - [lindex $core_box 0]}]] um
put $out core_height               [format %.2f [expr {[lindex $core_box 3] - [lindex $core_box 1]}]] um
put $out pair_box_area             [format %.1f $pair_area] um2
put $out pair_box_area_unclipped   [format %.1f $unclipped_area] um2
put $out free_area                 [format %.1f $free_area] um2
put $out cell_area                 [format %.1f $cell_area] um2
put $out cell_count                $cell_count count
foreach type [lsort [dict keys $counted]] {
    put $out cell_count_[string tolower $type] [dict get $counted $type] count
    put $out cell_area_[string tolower $type]  [format %.1f [dict get $counted_area $type]] um2
}
put $out filler_count_excluded     $filler_count count
put $out filler_area_excluded      [format %.1f $filler_area] um2
put $out macro_count               [llength $macros] count
close $out

# ---------------------------------------------------------------------------
# Clock latency
# ---------------------------------------------------------------------------
# A latency is taken midway between the early and the late arrival of the
# rising edge, which cancels the symmetric derates of the constraints.
set_propagated_clock [all_clocks]

proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "measure: no rising clock arrival at [get_full_name $pin] ($corner): $text"
    }
    expr {($early + $late) / 2.0}
}

proc summary {channel prefix values} {
    if {![llength $values]} {
        error "measure: no pins for $prefix"
    }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $values]}]
    put $channel ${prefix}_min  [format %.4f [tcl::mathfunc::min {*}$values]] ns
    put $channel ${prefix}_max  [format %.4f [tcl::mathfunc::max {*}$values]] ns
    put $channel ${prefix}_mean [format %.4f $mean] ns
    return $mean
}

# Sink groups: the registers of clk without macros and clock gates, the
# SRAM clock pins, and the registers of ring_clk.
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]

proc register_leaves {clock} {
    lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::macro_masters || [get_property $cell is_clock_gate]} continue
        set pin
    }
}
set clk_leaves  [register_leaves clk]
set ring_leaves [register_leaves ring_clk]
set sram_pins   [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == A_CLK"]
if {[llength $sram_pins] != 14} {
    error "measure: [llength $sram_pins] SRAM clock pins, expected 14"
}

set out [open $report_dir/measure_clock.txt w]
put $out clk_register_count      [llength $clk_leaves] count
put $out sram_clock_pin_count    [llength $sram_pins] count
put $out ring_clk_register_count [llength $ring_leaves] count
put $out clock_gate_count        [llength [get_cells -filter "is_clock_gate == true"]] count
foreach corner {slow fast} {
    set register_mean [summary $out clk_register_$corner [lmap pin $clk_leaves {latency $pin $corner}]]
    set sram_mean     [summary $out sram_clock_pin_$corner [lmap pin $sram_pins {latency $pin $corner}]]
    summary $out ring_clk_register_$corner [lmap pin $ring_leaves {latency $pin $corner}]
    put $out sram_tap_advance_$corner [format %.4f [expr {$register_mean - $sram_mean}]] ns
}
close $out

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Only ports with a clocked arrival count, which leaves out the clocks, the
# resets and the scan controls. An input is followed forward and an output
# backward through buffers only, and a port that meets other logic first
# has no port register.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

proc clock_pin_of {cell} {
    set found [get_pins -of_objects $cell -filter "is_register_clock == true"]
    if {[llength $found] != 1} {
        error "measure: [get_full_name $cell] has [llength $found] clock pins"
    }
    lindex $found 0
}

proc registers_behind {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        if {[get_property $cell is_buffer]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[registers_behind [get_nets -of_objects $output]]
            }
        } elseif {[dict exists $::data_pins [get_full_name $pin]]} {
            lappend found [clock_pin_of $cell]
        }
    }
    return $found
}

proc register_ahead {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return {}
    }
    set cell [[lindex $drivers 0] instance]
    if {[get_property $cell is_buffer]} {
        return [register_ahead [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    }
    if {[get_property $cell is_sequential]} {
        return [list [clock_pin_of $cell]]
    }
    return {}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
set through_logic  {}
set traced         0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    with_output_to_variable text {report_arrival -scene slow $port}
    if {![regexp {^\((\S+) \^\)} $text]} continue

    set net [get_nets -of_objects $port]
    if {[get_property $port direction] eq "input"} {
        set registers [registers_behind $net]
    } else {
        set registers [register_ahead $net]
    }
    if {![llength $registers]} {
        lappend through_logic $name
    } else {
        incr traced
    }
    foreach pin $registers {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict set port_registers $clock [get_full_name $pin] [list $pin $name]
    }
}

set out [open $report_dir/measure_port_skew.txt w]
put $out ports_traced        $traced count
put $out ports_through_logic [llength $through_logic] count
foreach name $through_logic {
    puts $out "# through logic: $name"
}
foreach clock [lsort [dict keys $port_registers]] {
    set registers [dict get $port_registers $clock]
    put $out port_register_count_$clock [dict size $registers] count
    foreach corner {slow fast} {
        set times [lmap {name entry} $registers {
            lassign $entry pin port
            list $name $port [latency $pin $corner]
        }]
        set times [lsort -real -index 2 $times]
        lassign [lindex $times 0] early_pin early_port early
        lassign [lindex $times end] late_pin late_port late
        put $out port_skew_${clock}_$corner     [format %.4f [expr {$late - $early}]] ns
        put $out port_earliest_${clock}_$corner [format %.4f $early] ns
        put $out port_latest_${clock}_$corner   [format %.4f $late] ns
        puts $out "# $clock $corner earliest $early_pin ($early_port)"
        puts $out "# $clock $corner latest $late_pin ($late_port)"
    }
}
close $out

# ---------------------------------------------------------------------------
# Metal5 over the macros
# ---------------------------------------------------------------------------
# A strap is counted by the part of a Metal5 special wire that lies over a
# macro. Stacked vias through Metal5 are how the turned demodulator macros
# are fed, so they are only counted. The upright covariance macros carry the
# straps of their macro grid, which shows that the count sees straps at all.
set turned  [lmap inst $demodulator {$inst getBBox}]
set upright [lmap inst $macros {expr {$inst in $demodulator ? [continue] : [$inst getBBox]}}]
foreach inst $demodulator {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        error "measure: demodulator macro [macro_name $inst] is not turned ([$inst getOrient])"
    }
}

set special_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                if {"Metal5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    lappend special_shapes [list via $shape]
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
                lappend special_shapes [list wire $shape]
            }
        }
    }
}

proc metal5_over {channel prefix boxes} {
    set count  0
    set length 0.0
    set vias   0
    foreach item $::special_shapes {
        lassign $item kind shape
        foreach box $boxes {
            set width  [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
            set height [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
            if {$width <= 0 || $height <= 0} continue
            if {$kind eq "via"} {
                incr vias
            } else {
                incr count
                set length [expr {$length + [microns [expr {max($width, $height)}]]}]
            }
        }
    }
    put $channel ${prefix}_strap_count  $count count
    put $channel ${prefix}_strap_length [format %.2f $length] um
    put $channel ${prefix}_via_count    $vias count
}

set out [open $report_dir/measure_metal5.txt w]
put $out turned_macro_count  [llength $turned] count
put $out upright_macro_count [llength $upright] count
metal5_over $out metal5_turned  $turned
metal5_over $out metal5_upright $upright
close $out
