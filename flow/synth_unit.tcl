# ============================================================================
# synth_unit.tcl : synthesis of one unit to its own netlist
# ============================================================================
# Every unit is synthesized alone, so its cell names depend only on its own
# sources and parameters.

set unit    $::env(UNIT_NAME)
set module  $::env(UNIT_MODULE)
set params  $::env(UNIT_PARAMS)
set sources $::env(UNIT_SOURCES)
set output  $::env(UNIT_JSON)
set stub    $::env(UNIT_STUB)

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
yosys read_verilog -DSYNTHESIS {*}$sources

set chparams {}
foreach assignment $params {
    lassign [split $assignment =] name value
    lappend chparams -chparam $name $value
}
yosys hierarchy -check -top $module {*}$chparams

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# The begin step of synth_ecp5 is done above, because it takes no parameters.
yosys synth_ecp5 -nowidelut -top $module -run coarse:
yosys check -assert
yosys rename $module unit_$unit

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The netlist drops the cell library, because every unit would define it again.
yosys tee -o [file rootname $output].stat stat
yosys setattr -mod -unset top unit_$unit
yosys delete =A:blackbox =A:whitebox
yosys write_json $output

# Port-only stub for the glue, which changes only when the ports do
yosys blackbox unit_$unit
yosys write_verilog -blackboxes -noattr $stub
