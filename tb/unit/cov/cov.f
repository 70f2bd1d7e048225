-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/rim_clock_gate.sv
rtl/rim_sram_256x64.sv
rtl/rim_cov_mult.sv
rtl/rim_cov_acc.sv
rtl/rim_cov_mem.sv
rtl/rim_drain.sv
tb/unit/cov/rim_latency_check.sv
tb/unit/cov/gate_window_check.sv
tb/unit/cov/cov_env.sv
tb/unit/cov/tb_cov.sv
