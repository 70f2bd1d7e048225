`verilator_config
// The kit's behavioral SRAM model leaves its delay select unused.
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
