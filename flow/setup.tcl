# ============================================================================
# setup.tcl
# Libraries, netlist and constraints for the layout
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_256x64_c2_bm_bist
set build_dir $::env(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Layer resistance and capacitance as the technology LEF gives them
set lef_layer_rc {}
foreach layer [[ord::get_db_tech] getLayers] {
    dict set lef_layer_rc [$layer getName] \
        [list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set from_database [info exists ::env(FLOW_DB)]
if {$from_database} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design rim_top
}

# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair and the enable gets its buffer tree. Sign-off holds both by mode.
set ::scan_free 1
read_sdc constraints/rim_top.func.sdc

# ---------------------------------------------------------------------------
# Parasitics and cells
# ---------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform's RC script writes its estimate figures into the technology,
# where extraction reads them too. Sign-off extracts on the LEF's values,
# which read 0.35 ns worse on the first full run, so each extraction puts
# them back first. The via estimates take the LEF's 20 ohm in place of the
# platform's 2 ohm.
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $layer -resistance [expr {[lindex [dict get $lef_layer_rc $layer] 0] / 1000.0}]
}

proc set_layer_values {values} {
    set tech [ord::get_db_tech]
    dict for {name figures} $values {
        set layer [$tech findLayer $name]
        lassign $figures resistance capacitance edge
        $layer setResistance $resistance
        $layer setCapacitance $capacitance
        $layer setEdgeCapacitance $edge
    }
}

# Sign-off reads the slow corner at maximum RC and the fast one at minimum
# RC, with the capacitance of the one extraction scaled by 1.12 and 0.88.
# Each corner gets a copy of the SPEF with that unit.
proc extract_wires {spef} {
    set estimate {}
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set estimate [$layer getName] \
            [list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
    }
    set_layer_values $::lef_layer_rc
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set_layer_values $estimate
    write_spef $spef

    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef].$corner.spef
        set source [open $spef r]
        set target [open $copy w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                puts $target "*C_UNIT $scale PF"
                break
            }
            puts $target $line
        }
        if {[eof $source]} {
            error "no C_UNIT line in $spef"
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $copy
    }
}

# Latches, three-state drivers and the cells that the kit sets aside stay out.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Tracks, and so the routing layers, come with the floorplan.
if {$from_database} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# ---------------------------------------------------------------------------
# Stage output
# ---------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
