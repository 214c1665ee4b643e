# ============================================================================
# ooc_harness.tcl : unit netlist inside its timing harness
# ============================================================================

set unit_json $::env(UNIT_JSON)
set stub      $::env(UNIT_STUB)
set harness   $::env(HARNESS)
set output    $::env(HARNESS_JSON)

# ----------------------------------------------------------------------------
# Harness alone
# ----------------------------------------------------------------------------
yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
yosys read_verilog -lib $stub
yosys read_verilog $harness flow/ooc_fold.v
yosys hierarchy -check -top ooc_harness
yosys synth_ecp5 -nowidelut -top ooc_harness -run coarse:
yosys delete =A:blackbox

# ----------------------------------------------------------------------------
# Unit netlist under it
# ----------------------------------------------------------------------------
# The unit is read as mapped, so the harness run times exactly the netlist
# that is stitched into the full design.
yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
yosys proc =A:whitebox
yosys read_json $unit_json
yosys hierarchy -check -top ooc_harness
yosys flatten
yosys opt_clean
yosys check -assert
yosys write_json $output
