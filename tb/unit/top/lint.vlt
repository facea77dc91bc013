// ============================================================================
// lint.vlt : Verilator waivers for the top-level RTL
// ============================================================================

`verilator_config

// scan insertion connects scan_en after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/iboc_core.v" -match "*'scan_en'*"

// pad supply pins are joined by the flow's global connections
lint_off -rule PINMISSING -file "*/iboc_chip.v" -match "*'iovdd'*"
lint_off -rule PINMISSING -file "*/iboc_chip.v" -match "*'iovss'*"
lint_off -rule PINMISSING -file "*/iboc_chip.v" -match "*'vdd'*"
lint_off -rule PINMISSING -file "*/iboc_chip.v" -match "*'vss'*"
