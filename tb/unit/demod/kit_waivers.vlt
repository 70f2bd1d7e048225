// ============================================================================
// kit_waivers.vlt
// Lint waivers for the PDK's SRAM simulation model
// ============================================================================
`verilator_config

// The behavioral model leaves its delay select input unread
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
