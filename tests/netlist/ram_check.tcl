# ============================================================================
# ram_check.tcl : block RAM modes mapped to DP16KD
# ============================================================================

set output $::env(RAM_NETLIST)

yosys read_verilog tests/netlist/ram_modes.v
yosys synth_ecp5 -nowidelut -top ram_modes
yosys select -assert-min 4 t:DP16KD
yosys rename ram_modes ram_modes_netlist
yosys tee -o [file rootname $output].stat stat
yosys write_verilog -noattr $output
