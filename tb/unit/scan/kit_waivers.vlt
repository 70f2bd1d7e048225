// ============================================================================
// kit_waivers.vlt
// Lint waivers for the PDK's cell and SRAM models
// ============================================================================
`verilator_config

// Kit models are read as they are installed; their style is not ours to fix
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
