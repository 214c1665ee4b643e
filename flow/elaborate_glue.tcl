# ============================================================================
# elaborate_glue.tcl : top-level RTL elaborated around unit black boxes
# ============================================================================

set top      $::env(TOP_MODULE)
set sources  $::env(GLUE_SOURCES)
set stubs    $::env(UNIT_STUBS)
set defines  $::env(GLUE_DEFINES)
set output   $::env(ELAB_JSON)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Only the file that declares each unit is read, and as a black box, so the
# unit logic never enters this netlist.
yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
foreach stub $stubs {
    yosys read_verilog -lib -DSYNTHESIS {*}$defines $stub
}
yosys read_verilog -DSYNTHESIS {*}$defines {*}$sources

# ----------------------------------------------------------------------------
# Elaborate
# ----------------------------------------------------------------------------
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys memory_collect
yosys opt_clean

# Internal names carry a global counter that moves with the size of every
# file read, unit stubs included, so they are renumbered from the glue alone.
yosys rename -enumerate

yosys delete =A:blackbox =A:whitebox
yosys write_json $output
