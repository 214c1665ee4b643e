// ============================================================================
// coverage.vlt : coverage points only in the RTL
// ============================================================================
`verilator_config

coverage_off -file "tb/*"
