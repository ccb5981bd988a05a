`verilator_config
// ============================================================================
// kit_cells.vlt: lint waivers for kit models, pads and lane options
// ============================================================================

// Kit models
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule MULTIDRIVEN -file "*/libs.ref/*"

// Pad supply pins are joined by the flow's global connections, and the kit
// pad model declares the pad pin inout even on input pads.
lint_off -rule PINMISSING -file "*rtl/asrc_chip.sv" -match "*missing pin: 'iovdd'"
lint_off -rule PINMISSING -file "*rtl/asrc_chip.sv" -match "*missing pin: 'iovss'"
lint_off -rule PINMISSING -file "*rtl/asrc_chip.sv" -match "*missing pin: 'vdd'"
lint_off -rule PINMISSING -file "*rtl/asrc_chip.sv" -match "*missing pin: 'vss'"
lint_off -rule ASSIGNIN -file "*rtl/asrc_chip.sv"

// Scan chains are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'scan_in'*"

// History words keep bits 31:24 at zero, and with four lanes the second-tap
// and partner accumulator outputs have no reader.
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'hist_a_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'hist_b_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'coefficient_second'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'lane_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'lane_carry'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'lane_result_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'lane_result'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asrc_core.sv" -match "*'lane_sram_*'*"
