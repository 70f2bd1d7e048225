+define+FUNCTIONAL
tb/unit/demod/kit_waivers.vlt
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/rim_clock_gate.sv
rtl/rim_sram_256x64.sv
rtl/rim_demod_mem.sv
rtl/rim_sample_in.sv
rtl/rim_sin_table.sv
rtl/rim_sincos.sv
rtl/rim_demod.sv
tb/unit/demod/tb_demod.sv
