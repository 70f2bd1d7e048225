# ============================================================================
# netlist_def.tcl
# Unplaced DEF of the synthesized netlist, for logic-only checks
# ============================================================================

source flow/setup.tcl

# The die of the frozen outline, with no rows, pins or placement. Checks that
# read only the logic and the clocks (crossings) take it in place of a layout.
initialize_floorplan -site CoreSite -die_area {0 0 2900 1760} -core_area {10 10 2890 1750}
write_def $build_dir/final.def
