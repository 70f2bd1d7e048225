# ============================================================================
# pdn.tcl
# Power grid with macro grids for both SRAM stores
# ============================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.2  -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 37.8 -offset 18.9

# Metal1 rails and Metal5 straps run in parallel, so both join TopMetal1.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Covariance macros
# ---------------------------------------------------------------------------
# Their Metal4 supply pins run north to south, so Metal5 straps across each
# macro pick them up and reach the TopMetal1 straps above.
# The two stores are told apart by orientation: only the demodulator
# macros are turned.
define_pdn_grid -name covariance_sram -macro -cells $sram -orient {R0 MX} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_pg_pins

add_pdn_stripe -grid covariance_sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45

add_pdn_connect -grid covariance_sram -layers {Metal4 Metal5}
add_pdn_connect -grid covariance_sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Demodulator macros
# ---------------------------------------------------------------------------
# Turned by 90 degrees, their Metal4 supply pins run east to west, parallel
# to Metal5. TopMetal1 straps feed them by stacked vias, and Metal5 over
# them stays free for the signals that leave the channels.
define_pdn_grid -name demodulator_sram -macro -cells $sram -orient {R90 R270} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_pg_pins

add_pdn_connect -grid demodulator_sram -layers {Metal4 TopMetal1}

pdngen
