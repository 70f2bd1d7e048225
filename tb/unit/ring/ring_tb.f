rtl/rim_sync.sv
rtl/rim_reset_sync.sv
rtl/rim_clock_gate.sv
rtl/rim_ring_node.sv
rtl/rim_cfg_cross.sv
rtl/rim_prof_out.sv
tb/unit/ring/ring_tb.sv
