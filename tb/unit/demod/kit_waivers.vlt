// ============================================================================
// kit_waivers.vlt
// Lint waivers for the PDK's cell and SRAM models
// ============================================================================
`verilator_config

// The behavioral model leaves its delay select input unread
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

// The cell models carry specify blocks, which the simulator drops
lint_off -rule SPECIFYIGN -file "*/libs.ref/sg13g2_stdcell/verilog/*"
