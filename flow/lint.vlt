`verilator_config
// ============================================================================
// lint.vlt : lint waivers
// ============================================================================

// testbench primitive models, used only to give the primitives their ports
lint_off -file "*tb/primitives/*"
lint_off -rule ZERODLY -file "*tb/primitives/*"

// unused PLL outputs are left off their instances
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.v"

// power-up values stand in for a reset the write pipeline must not have
lint_off -rule PROCASSINIT -file "*rtl/top/sram_phy.v"
