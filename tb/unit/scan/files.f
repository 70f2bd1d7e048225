tb/unit/scan/kit_waivers.vlt
rtl/rim_clock_gate.sv
rtl/rim_sin_table.sv
rtl/rim_sincos.sv
rtl/rim_recip_table.sv
rtl/rim_recip.sv
rtl/rim_scan_phase.sv
rtl/rim_scan.sv
rtl/rim_packet_buffer.sv
tb/unit/scan/tb_rim_scan.sv
