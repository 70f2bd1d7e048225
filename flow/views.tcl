# ============================================================================
# views.tcl
# Abstract, netlist, parasitics and mode constraints for hand-off
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views_dir/rim_top.lef
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/rim_top.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# extract_wires leaves the unscaled extraction beside the two corner copies.
extract_wires $views_dir/rim_top.spef
file delete $views_dir/rim_top.spef

# ---------------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------------
# The flow's session leaves the scan controls free. The hand-off constraints
# hold them by mode, as sign-off does, and are written flat so that they need
# no helper procedures. Mode shift gets no scenes of its own, so its reference
# registers are chosen on the scenes of func. The scan controls select no
# clock (scan_en only holds the clock gates open), so the register arrivals
# are the same in both modes.
set ::scan_free 0
foreach mode {func shift} {
    read_sdc -mode $mode constraints/rim_top.$mode.sdc
    write_sdc -mode $mode -map_hpins -digits 4 $views_dir/rim_top.$mode.sdc
}

# The writer names the slow library in every set_driving_cell, which a
# session with the fast corner alone cannot read. The cell name alone is
# found in whichever library is loaded, so the library is taken out.
foreach mode {func shift} {
    set path $views_dir/rim_top.$mode.sdc
    set file [open $path r]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    if {$count == 0} {
        error "views: no set_driving_cell with a library in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
