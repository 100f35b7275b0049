# dispatcher, functional mode (times in ps, capacitance in fF)

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test ports
# Scan shift and the reset bypass are off in normal operation, so both ports are held at zero.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dispatcher.common.tcl

# Scan ports
# Scan runs only in the shift mode, and with scan_en held at zero here no scan input is captured and no
# scan output carries data. Their paths are therefore left untimed in this mode, as the far slices' scan
# inputs run 500 um from the west edge. This holds because every scan input reaches only the SI pin or the
# slice scan input at the head of its chain and every scan output is driven only by the end of its chain,
# which the floorplan rules check traces on each database.
# The synthesised netlist leaves the top's own chains unstitched, so the exceptions are made only once
# the head of the top's first own chain (32) is connected.
set chain_head [get_pins -quiet -of_objects [get_nets -quiet {scan_in[32]}]]
if {[llength $chain_head] > 0} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
