# ============================================================================
# eco_settings.tcl
# Repair settings of the router for the timing ECO
# ============================================================================

# The setup repair weighs each step's slack against the area it adds and
# stops once the worst path stays missed. On the layout of runs R42 it left
# five engine paths 0.03 ns short with 65% of the core free, also at twenty
# percent of area per percent of the period. With close_reachable it goes on
# to close the ends within reach, which took the worst path to +0.10 ns.
set_opt_config -area_per_period 20 -close_reachable 1
