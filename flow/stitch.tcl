# ============================================================================
# stitch.tcl : top-level netlist from glue and unit netlists
# ============================================================================

set top     $::env(TOP_MODULE)
set units   $::env(UNIT_JSONS)
set glue    $::env(GLUE_JSON)
set output  $::env(TOP_JSON)

# The cell library gives nextpnr the port directions of every primitive.
yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
yosys proc =A:whitebox
foreach netlist $units {
    yosys read_json $netlist
}
yosys read_json $glue

yosys hierarchy -check -top $top
yosys flatten
yosys hierarchy -top $top
yosys opt_clean
yosys check -assert

yosys tee -o [file rootname $output].stat stat
yosys write_json $output
