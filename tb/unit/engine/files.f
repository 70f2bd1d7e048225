rtl/rim_clock_gate.sv
rtl/rim_sin_table.sv
rtl/rim_recip_table.sv
rtl/rim_sincos.sv
rtl/rim_sweep_mult.sv
rtl/rim_recip.sv
rtl/rim_sweep.sv
rtl/rim_scan_phase.sv
rtl/rim_scan.sv
rtl/rim_packet_buffer.sv
rtl/rim_engine.sv
tb/unit/engine/tb_rim_engine.sv
