# ============================================================================
# synth_glue.tcl : synthesis of the top level around unit netlists
# ============================================================================
# The input holds the unit instances already bound to port-only stubs, so
# the glue netlist and its cell names depend on unit ports only.

set top      $::env(TOP_MODULE)
set bound    $::env(BOUND_JSON)
set stubs    $::env(PORT_STUBS)
set output   $::env(GLUE_JSON)

yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
foreach stub $stubs {
    yosys read_verilog -lib $stub
}
yosys read_json $bound
yosys hierarchy -check -top $top

# The begin step of synth_ecp5 is done above.
yosys synth_ecp5 -nowidelut -top $top -run coarse:
yosys check -assert

yosys delete =A:blackbox =A:whitebox
yosys tee -o [file rootname $output].stat stat
yosys write_json $output
