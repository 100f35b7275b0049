# dispatcher, implementation flow (times in ps, capacitance in fF)

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test ports
# scan_en and test_mode get no case analysis here. repair_design then buffers the scan enable net, which
# reaches every flop and clock gate across the die, and hold repair will see the shift paths. Sign-off
# times the func and shift modes, each with its own case analysis.

source constraints/dispatcher.common.tcl

# Both test ports hold still in functional operation and change only while clk runs at the 10 ns shift
# period, so their setup is checked over nine core cycles. Hold stays at the launch edge.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
# Into the pclk flops the crossing bound of one core period would hold them instead, and it counts the
# mean register arrival of their input delay as path, so they get the same nine cycles there.
set_max_delay [expr {9 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
