# ============================================================================
# rim_top.shift.sdc
# Scan shift mode constraints
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable on: every flop shifts from its chain neighbour and the
# clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Scan mode on: reset synchronizers pass the raw reset pins
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set_load 0.020 [get_ports {smp_* dwell_* ring_in_* ring_out_* scan_out*}]
set_load 0.030 [get_ports prof_*]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Sample and dwell interface (clk, west edge)
# The functional budgets are kept at the slower shift clock.
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 3.2 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]
set_input_delay {*}$core_outside -max 3.6 [get_ports dwell_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports dwell_*]

# ---------------------------------------------------------------------------
# Profile stream (clk, east edge)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 4.0 [get_ports prof_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports prof_tready]
set_output_delay {*}$core_outside -max 4.0 [get_ports {prof_tdata* prof_tvalid prof_tlast prof_tuser*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {prof_tdata* prof_tvalid prof_tlast prof_tuser*}]

# ---------------------------------------------------------------------------
# Register ring (ring_clk, north edge)
# ---------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 22.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 22.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Scan ports (south edge)
# ---------------------------------------------------------------------------
# Chains 0 to 6 run on clk and chain 7 on ring_clk, at 40% of the period.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 20.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_output_delay {*}$core_outside -max 20.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out
set_input_delay  {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer
# or a word held stable by the request and acknowledge handshake, which the
# receiver takes at least two of its own cycles after the synchronized
# request, so one clk period bounds the word against its request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and ring_rst_n assert asynchronously and are released through the
# reset synchronizers, or go straight to the flops when scan_mode bypasses
# them. The bound of one clk period keeps the reset tree short enough that
# the raw reset reaches every flop within one core cycle in either mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
