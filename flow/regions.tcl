# ============================================================================
# regions.tcl
# Placement regions of the gate engines and profile output
# ============================================================================

# Sourced at the end of floorplan.tcl, after the scan swap, which makes the
# flops anew and would drop them from any region made before it.

set dbu         [$block getDbUnitsPerMicron]
set region_file $build_dir/regions.txt

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
# Synthesis keeps names on registers only. A register belongs to the unit
# of its name, and a logic cell to the unit whose registers alone its fanout
# reaches. Logic that feeds two units, macros or output ports stays with the
# rest of the block.
proc unit_of_name {name} {
    if {[regexp {^g_engine\[(\d+)\]\.u_engine\.u_buffer\.} $name -> engine]} { return buffer_$engine }
    if {[regexp {^g_engine\[(\d+)\]\.} $name -> engine]} { return engine_$engine }
    if {[string match u_prof.* $name]} { return profile }
    if {[string match u_drain.* $name]} { return drain }
    return rest
}

# Clock, reset and scan pins start no cone.
set cone_pins_skipped {CLK A_CLK SCE SCD RESET_B}

array unset cell_units
array unset cone_start
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set unit [unit_of_name [string map {\\ {}} [$inst getName]]]
    set cell_units($inst) [list $unit]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $cone_pins_skipped} continue
        lappend cone_start($unit) $net
    }
}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
        lappend cone_start(rest) [$term getNet]
    }
}

# Backward walk from each unit's register inputs through logic cells
foreach unit [array names cone_start] {
    set nets $cone_start($unit)
    while {[llength $nets]} {
        set following {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isSequential]} continue
                if {[info exists cell_units($driver)] && $unit in $cell_units($driver)} continue
                lappend cell_units($driver) $unit
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend following [$input getNet]
                    }
                }
            }
        }
        set nets $following
    }
}

# Areas by unit, and every placeable cell's area for the mean density
array unset unit_area
array unset unit_cells
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set unit rest
    if {[info exists cell_units($inst)] && [llength $cell_units($inst)] == 1} {
        set unit [lindex $cell_units($inst) 0]
    }
    set cell_units($inst) $unit
    set unit_area($unit)  [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
    incr unit_cells($unit)
}

set engines [lsort -dictionary [lsearch -all -inline [array names unit_area] engine_*]]
if {![llength $engines] || ![info exists unit_area(profile)] || ![info exists unit_area(drain)]} {
    error "regions: engines [llength $engines], profile or drain cells missing"
}

# ---------------------------------------------------------------------------
# Mean density
# ---------------------------------------------------------------------------
# The free area is the rows' area outside the blockages. The placer keeps
# its spreading out of the soft channel blockages too, so they count as
# taken. A blockage takes the part of a row that it covers at the row's
# middle.
set blocked_boxes [lmap blockage [$block getBlockages] { [$blockage getBBox] getBox }]

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered {}
    foreach blocked $blocked_boxes {
        if {[$blocked yMin] <= $middle && $middle < [$blocked yMax]} {
            set from [expr {max([$blocked xMin], [$box xMin])}]
            set to   [expr {min([$blocked xMax], [$box xMax])}]
            if {$from < $to} { lappend covered [list $from $to] }
        }
    }
    set open [expr {[$box xMax] - [$box xMin]}]
    set reach -1
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        set from [expr {max($from, $reach)}]
        if {$to > $from} { set open [expr {$open - ($to - $from)}] }
        set reach [expr {max($reach, $to)}]
    }
    set free_area [expr {$free_area + $open * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}
set mean_density [expr {$cell_area / $free_area}]

# ---------------------------------------------------------------------------
# Region boxes
# ---------------------------------------------------------------------------
# Edges snap to whole rows and sites, so that no row is split by a region.
set core        [$block getCoreArea]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_x1     [expr {[$core xMax] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# The profile output may get a box at the east edge as tall as its pins'
# span. With three engines of release 1.1 the box gathered the three packet
# buses into 150 um and global routing overflowed by 21,685 tracks along its
# west side, against 1,462 without it (runs R29), so it is off unless
# FLOW_PROFILE_BOX is 1; the output's cells then settle by the pins.
set profile_box [expr {[info exists ::env(FLOW_PROFILE_BOX)] ? $::env(FLOW_PROFILE_BOX) : 0}]
set profile_pins {}
foreach term [$block getBTerms] {
    if {[string match prof_* [$term getName]]} {
        foreach pin [$term getBPins] {
            lappend profile_pins [expr {[[$pin getBBox] yMin] / double($dbu)}] [expr {[[$pin getBBox] yMax] / double($dbu)}]
        }
    }
}
set profile_y0    [snap [tcl::mathfunc::min {*}$profile_pins] $core_y0 $row_height]
set profile_y1    [snap [tcl::mathfunc::max {*}$profile_pins] $core_y0 $row_height]
set profile_width [expr {$unit_area(profile) / $mean_density / ($profile_y1 - $profile_y0)}]
set profile_x0    [snap [expr {$core_x1 - $profile_width}] $core_x0 $site_width]

# The engines stack from north to south against the east edge, each in a
# band of the core height in proportion to its area, and a band that meets
# the profile box ends at the box. What they leave of the east region lies
# along the column's east halo, for the drain and for the logic that the
# west of the column cannot hold at the mean density. Engine regions placed
# against the column pushed that logic to the east edge, 2 mm from the rest
# of its unit. The drain keeps at least a strip of its own area; where the
# engines must stop there they run above the mean density, and the log says
# so.
set column_east -1
foreach inst [macros_matching u_cov_mem.*] {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax] / double($dbu))}]
}
set drain_width [expr {$unit_area(drain) / $mean_density / $core_height}]
set engine_limit [snap [expr {$column_east + $halo + $drain_width}] $core_x0 $site_width]

# The packet buffer of each engine feeds the profile output west of the
# engines, so it gets a band at the west end of its engine's box. Left to
# the placer, the three buffers of the 1.2 netlist went to the east edge,
# and their output buses overflowed global routing by 97,000 tracks in the
# engines' west halves (runs R37).
foreach engine $engines {
    set buffer [string map {engine_ buffer_} $engine]
    if {![info exists unit_area($buffer)]} {
        error "regions: no packet buffer cells for $engine"
    }
    set whole_area($engine) [expr {$unit_area($engine) + $unit_area($buffer)}]
}

set engine_total 0.0
foreach engine $engines { set engine_total [expr {$engine_total + $whole_area($engine)}] }

set region_boxes {}
set top $core_y1
foreach engine $engines {
    set bottom [snap [expr {$top - $core_height * $whole_area($engine) / $engine_total}] $core_y0 $row_height]
    if {$engine eq [lindex $engines end]} { set bottom $core_y0 }
    set east [expr {$profile_box && $bottom < $profile_y1 && $top > $profile_y0 ? $profile_x0 : $core_x1}]
    set west [snap [expr {$east - $whole_area($engine) / $mean_density / ($top - $bottom)}] $core_x0 $site_width]
    if {$west < $engine_limit} {
        puts "regions: $engine needs to reach x [format %.1f $west] and stops at [format %.1f $engine_limit],\
              so it runs above the mean density"
        set west $engine_limit
    }
    set buffer [string map {engine_ buffer_} $engine]
    set split [snap [expr {$west + ($east - $west) * $unit_area($buffer) / $whole_area($engine)}] $core_x0 $site_width]
    dict set region_boxes $buffer [list $west $bottom $split $top]
    dict set region_boxes $engine [list $split $bottom $east $top]
    set top $bottom
}
if {$profile_box} {
    dict set region_boxes profile [list $profile_x0 $profile_y0 $core_x1 $profile_y1]
}

# ---------------------------------------------------------------------------
# Regions and their members
# ---------------------------------------------------------------------------
set regions {}
dict for {name box} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    dict set regions $name $region
}
foreach inst [$block getInsts] {
    if {[info exists cell_units($inst)] && [dict exists $regions $cell_units($inst)]} {
        [dict get $regions $cell_units($inst)] addInst $inst
    }
}

# ---------------------------------------------------------------------------
# Region table
# ---------------------------------------------------------------------------
# The floorplan check and the pictures read this table, with boxes in um.
set table [open $region_file w]
puts $table [format "# %-9s %9s %9s %9s %9s %8s %12s %8s" region x0 y0 x1 y1 cells "area (um2)" density]
dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set density [expr {$unit_area($name) / (($x1 - $x0) * ($y1 - $y0))}]
    puts $table [format "%-11s %9.2f %9.2f %9.2f %9.2f %8d %12.0f %8.3f" \
        $name $x0 $y0 $x1 $y1 $unit_cells($name) $unit_area($name) $density]
}
set engine_west [tcl::mathfunc::min {*}[lmap engine $engines { lindex [dict get $region_boxes [string map {engine_ buffer_} $engine]] 0 }]]
puts $table [format "# drain %.0f um2 in %d cells, along the column from x %.1f to %.1f" \
    $unit_area(drain) $unit_cells(drain) [expr {$column_east + $halo}] $engine_west]
set region_area 0.0
dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set outside_area [expr {$cell_area - $engine_total - $unit_area(profile)}]
puts $table [format "# rest %.0f um2 in %d cells, density outside the regions %.3f" \
    $unit_area(rest) $unit_cells(rest) [expr {$outside_area / ($free_area - $region_area)}]]
puts $table [format "# mean density %.3f: cells %.0f um2 over %.0f um2 of free rows" $mean_density $cell_area $free_area]
close $table

set table [open $region_file]
puts "regions:\n[read $table]"
close $table
