# ============================================================================
# eco_settings.tcl
# Repair settings of the router for the timing ECO
# ============================================================================

# The setup repair weighs each step's slack against the area it adds, and at
# its default rate stopped with five engine paths 0.03 ns short while 65% of
# the core stood free (runs R42). Area counts for little in this outline, so
# one percent of the period is allowed twenty percent of area here.
set_opt_config -area_per_period 20
