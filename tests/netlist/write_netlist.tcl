# ============================================================================
# write_netlist.tcl : stitched netlist as Verilog for simulation
# ============================================================================

set input  $::env(NETLIST_JSON)
set output $::env(NETLIST_VERILOG)

yosys read_json $input
yosys select -assert-mod-count 1 khardung_top

# ----------------------------------------------------------------------------
# Testbench taps
# ----------------------------------------------------------------------------
# The testbench waits on the shell's link state, so that net leaves as a port.
# The seven domain resets of clock_reset are one net after optimization, so
# they get no tap, and the wrapper stops a run that forces one of them.
yosys cd khardung_top
yosys select -assert-count 1 w:u_shell.link_state
yosys expose w:u_shell.link_state
yosys rename u_shell.link_state tap_link_state
yosys cd

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
yosys rename khardung_top khardung_netlist
yosys check -assert
yosys tee -o [file rootname $output].stat stat
yosys write_verilog -noattr $output
