# ============================================================================
# scan.tcl
# Scan flop swap and stitching by location
# ============================================================================

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each flop becomes its scan twin under the same name. Until the chains are
# stitched, a flop shifts its own output back in, which keeps the function.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $master]} continue
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend links [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $::block [$db findMaster [dict get $::scan_twin $master]] $name]
        foreach {pin net} $links { [$twin findITerm $pin] connect $net }
        if {[pin_net $twin Q] eq "NULL"} {
            [$twin findITerm Q] connect [odb::dbNet_create $::block "${name}_scan_q"]
        }
        [$twin findITerm SCE] connect $enable
        [$twin findITerm SCD] connect [pin_net $twin Q]
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    if {!$swapped} { error "scan: no flop to swap" }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# The clock port that reaches a flop, through buffers and clock gates.
proc clock_source {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set net NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} { set net [pin_net $driver $pin]; break }
        }
    }
    error "scan: no clock port found for [$inst getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one chain as a snake over columns of the given width,
# with an even column count so that the chain starts and ends at the south.
proc snake_order {flops x_from x_to} {
    set column_pitch [expr {60 * [$::block getDbUnitsPerMicron]}]
    set columns [expr {max(2, 2 * int(round(($x_to - $x_from) / 2.0 / $column_pitch)))}]
    set width [expr {max(1.0, ($x_to - $x_from) / double($columns))}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [expr {min($columns - 1, max(0, int(($x - $x_from) / $width)))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A chain must not end on the first stage of a synchronizer: its last flop
# is swapped with the nearest earlier one that is not such a stage.
proc mend_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match *stage_first* [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} { error "scan: a chain holds only synchronizer first stages" }
    if {$i == $last} { return $chain }
    set moved [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $moved]]
}

proc connect_chain {chain index} {
    set db [ord::get_db]
    set source [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [pin_net $inst Q]
    }

    # The chain output reaches its port through a buffer. Synthesis drives
    # the port from a tie cell, directly or through a buffer of its own, and
    # that driver goes; anything else on the port is an error.
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal]} continue
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
            error "scan_out\[$index\] is driven by [$driver getName] ($master)"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $::block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
    set core_flops {}
    set ring_flops {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        switch [clock_source $inst] {
            clk      { lappend core_flops $inst }
            ring_clk { lappend ring_flops $inst }
            default  { error "scan: [$inst getName] is on an unknown clock" }
        }
    }

    # Seven clk chains of equal length over strips from west to east, then
    # the ring_clk chain alone.
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {
        list [lindex [centre $inst] 0] $inst
    }]] { lindex $item 1 }]
    set count [llength $by_x]
    for {set k 0} {$k < 7} {incr k} {
        set first [expr {$k * $count / 7}]
        set last  [expr {($k + 1) * $count / 7 - 1}]
        set strip [lrange $by_x $first $last]
        set chain [snake_order $strip [lindex [centre [lindex $strip 0]] 0] [lindex [centre [lindex $strip end]] 0]]
        connect_chain [mend_chain_end $chain] $k
        puts "scan: chain $k holds [llength $chain] clk flops"
    }

    set xs [lmap inst $ring_flops { lindex [centre $inst] 0 }]
    set chain [snake_order $ring_flops [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    connect_chain [mend_chain_end $chain] 7
    puts "scan: chain 7 holds [llength $chain] ring_clk flops"
}
