# ============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros, halos and pins
# ============================================================================

source flow/setup.tcl

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
# Frozen outline: 66% utilization of the measured standard-cell area. The
# covariance column sets the height. FLOW_DIE_WIDTH and FLOW_DIE_HEIGHT are
# for trial outlines only.
set die_width  [expr {[info exists ::env(FLOW_DIE_WIDTH)]  ? $::env(FLOW_DIE_WIDTH)  : 2900}]
set die_height [expr {[info exists ::env(FLOW_DIE_HEIGHT)] ? $::env(FLOW_DIE_HEIGHT) : 1760}]
set core_margin 10

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The kit's own tracks miss the cell pin grid, so all signal layers get the
# cell grid: 0.48 um across vertical layers and 0.42 um along horizontal ones.
set block [ord::get_db_block]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set track_x [expr {[lindex $row_origin 0] / 1000.0}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {fmod($track_x, 0.48)}] -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------------------
# Macro queries
# ---------------------------------------------------------------------------
# Instance names are compared without the escapes that the netlist reader adds.
proc macros_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set macro_length 784.48
set macro_depth  118.78
set channel      80.0
set pair_depth   [expr {2 * $macro_depth + $channel}]

# ---------------------------------------------------------------------------
# Covariance column
# ---------------------------------------------------------------------------
# Slice k is one pair from the south: bank 0 mirrored below with its pins on
# top, the channel, then bank 1 upright with its pins on the bottom.
set column_x   700.0
set pair_space 20.0
set column_y   [expr {($die_height - 5 * $pair_depth - 4 * $pair_space) / 2.0}]

set covariance_pairs {}
for {set k 0} {$k < 5} {incr k} {
    set lower [macros_matching "u_cov_mem.g_slice\\\[$k\\\].u_bank0.*"]
    set upper [macros_matching "u_cov_mem.g_slice\\\[$k\\\].u_bank1.*"]
    if {[llength $lower] != 1 || [llength $upper] != 1} {
        error "covariance slice $k: found [llength $lower] bank 0 and [llength $upper] bank 1 macros"
    }
    set y [expr {$column_y + $k * ($pair_depth + $pair_space)}]
    place_sram $lower $column_x $y MX
    place_sram $upper $column_x [expr {$y + $macro_depth + $channel}] R0
    lappend covariance_pairs [list $lower $upper]
}

# ---------------------------------------------------------------------------
# Demodulator store
# ---------------------------------------------------------------------------
# Two pairs turned on the west edge with their channels running north to
# south. The west macro turns to face east and the east one to face west.
set demod [macros_matching "u_demod_mem.*"]
if {[llength $demod] != 4} {
    error "demodulator store: found [llength $demod] macros, expected 4"
}
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set demod_x     [expr {[$core xMin] / double($dbu)}]
set demod_south [expr {[$core yMin] / double($dbu)}]
set demod_north [expr {[$core yMax] / double($dbu) - $macro_length}]

set demodulator_pairs {}
foreach {west east} $demod y [list $demod_south $demod_north] {
    place_sram $west $demod_x $y R90
    place_sram $east [expr {$demod_x + $macro_depth + $channel}] $y R270
    lappend demodulator_pairs [list $west $east]
}

if {[llength [macros_matching *]] != 14} {
    error "expected 14 macros, found [llength [macros_matching *]]"
}

# Rows stop 2 um short of the macros' long sides, which the macro grids
# need, and 4 um short of their ends. At 2 um the cells' n-well came within
# 1.8 um of the turned macros' n-well (NW.b1).
cut_rows -halo_width_x 4.0 -halo_width_y 2.0

# ---------------------------------------------------------------------------
# Halos and channel blockages
# ---------------------------------------------------------------------------
# A hard halo of 10 um rings each pair.
set halo 10.0

proc pair_box {pair} {
    set boxes [lmap inst $pair { $inst getBBox }]
    set dbu [$::block getDbUnitsPerMicron]
    list [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) / double($dbu)}] \
         [expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) / double($dbu)}] \
         [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) / double($dbu)}] \
         [expr {max([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) / double($dbu)}]
}

proc blockage {x0 y0 x1 y1 {soft 0}} {
    set dbu [$::block getDbUnitsPerMicron]
    set core [$::block getCoreArea]
    set x0 [expr {max(int($x0 * $dbu), [$core xMin])}]
    set y0 [expr {max(int($y0 * $dbu), [$core yMin])}]
    set x1 [expr {min(int($x1 * $dbu), [$core xMax])}]
    set y1 [expr {min(int($y1 * $dbu), [$core yMax])}]
    set made [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    if {$soft} { $made setSoft }
    return $made
}

foreach pair [concat $covariance_pairs $demodulator_pairs] {
    lassign [pair_box $pair] x0 y0 x1 y1
    blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
    blockage [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    blockage [expr {$x0 - $halo}] $y0 $x0 $y1
    blockage $x1 $y0 [expr {$x1 + $halo}] $y1
}

# Each channel takes a soft blockage, which keeps general logic out so that
# the channel's tracks are left to the slice nets. Without it the channels
# filled to half their area and global route overflowed by 5,000 tracks. The
# bank read registers then sit at the channel mouths, and setup repair after
# placement closes the bank read.
foreach pair $covariance_pairs {
    lassign $pair lower upper
    blockage [expr {[[$lower getBBox] xMin] / double($dbu)}] [expr {[[$lower getBBox] yMax] / double($dbu)}] \
             [expr {[[$upper getBBox] xMax] / double($dbu)}] [expr {[[$upper getBBox] yMin] / double($dbu)}] 1
}
foreach pair $demodulator_pairs {
    lassign $pair west east
    blockage [expr {[[$west getBBox] xMax] / double($dbu)}] [expr {[[$west getBBox] yMin] / double($dbu)}] \
             [expr {[[$east getBBox] xMin] / double($dbu)}] [expr {[[$east getBBox] yMax] / double($dbu)}] 1
}

# The strips between the column's ends and the core edge are left to the
# wires that round the column. Slice 0 and slice 4 logic placed there
# overflowed global routing at the column's corners.
set column_south [expr {$column_y - $halo}]
set column_north [expr {$column_y + 5 * $pair_depth + 4 * $pair_space + $halo}]
blockage [expr {$column_x - $halo}] 0 [expr {$column_x + $macro_length + $halo}] $column_south
blockage [expr {$column_x - $halo}] $column_north [expr {$column_x + $macro_length + $halo}] $die_height

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each interface is spread at an even pitch over its stretch of edge, in bus
# order. West and east pins are on Metal3, north and south pins on Metal2.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [$::block getBTerms] {
            expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# Pins sit on a routing track and inside the die, so the router reaches them
# without off-grid markers.
proc on_track {at offset pitch} {
    expr {$offset + round(($at - $offset) / $pitch) * $pitch}
}

proc spread_pins {names edge from to} {
    set step [expr {($to - $from) / double([llength $names])}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        set y [on_track $at 0.21 0.42]
        set x [on_track $at [expr {fmod($::track_x, 0.48)}] 0.48]
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} }
            east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$::die_width - 0.4}] $y] -pin_size {0.8 0.2} }
            south { place_pin -pin_name $name -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8} }
            north { place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$::die_height - 0.4}]] -pin_size {0.2 0.8} }
        }
        set at [expr {$at + $step}]
    }
}

# samples and strobes in the gap between the demodulator pairs
set middle [expr {$die_height / 2.0}]
spread_pins [port_names {smp_valid smp_carrier* smp_gate* smp_i* smp_q* dwell_start dwell_end}] \
    west [expr {$middle - 70.0}] [expr {$middle + 70.0}]

# profile stream at the east edge centre
spread_pins [port_names {prof_tready prof_tvalid prof_tlast prof_tuser* prof_tdata*}] \
    east [expr {$middle - 180.0}] [expr {$middle + 180.0}]

# ring above the ring node
spread_pins [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] \
    north 360.0 680.0

# core clock, reset and scan control beside the engines
spread_pins [port_names {clk rst_n scan_mode scan_en}] south 1560.0 1600.0

# One scan input and output for each chain along the south edge, chain 7
# (ring_clk) under the west logic and chains 0 to 6 from west to east.
spread_pins [list {scan_in[7]} {scan_out[7]}] south 360.0 400.0
set scan_pitch [expr {($die_width - 480.0) / 7.0}]
for {set k 0} {$k < 7} {incr k} {
    set x [expr {420.0 + $k * $scan_pitch}]
    spread_pins [list "scan_in\[$k\]" "scan_out\[$k\]"] south $x [expr {$x + 40.0}]
}

set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# ---------------------------------------------------------------------------
# Scan flops and power grid
# ---------------------------------------------------------------------------
# The swap must come before the grid is built.
source flow/scan.tcl
swap_scan_flops

source flow/pdn.tcl

if {[info exists ::env(FLOW_REGIONS)] && $::env(FLOW_REGIONS)} {
    source flow/regions.tcl
}

save_stage 1_floorplan
