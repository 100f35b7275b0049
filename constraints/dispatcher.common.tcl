# dispatcher constraints shared by the func, shift and flow files, read after their clocks and case analysis

set core_period [get_property [get_clocks clk] period]

# Clocks
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
# The slice is read through views written from its placed layout at each corner, so it takes the same 5%
# as the standard cells. Its register file macros have a typical view only and carry their 10% inside the
# slice, where every path to or from a macro begins and ends.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
#
# A delay is the part of the cycle spent outside the block, counted from the mean clock arrival at the
# registers of its clock. Each budget covers both directions of its interface, so the ready or credit
# that runs against the data gets the same delay. Minimum delays are zero throughout.
#
# | interface      | ports        | clock | delay |
# |----------------|--------------|-------|-------|
# | ingress        | pb_in_*      | clk   | 500   |
# | egress         | pb_out_*     | clk   | 450   |
# | dispatch       | eng_disp_*   | clk   | 610   |
# | return         | eng_ret_*    | clk   | 555   |
# | register bus   | apb_*        | pclk  | 4000  |
# | test           | scan_*, test_mode | clk, chain 36 on pclk | half the clk period |

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# The flow's own hold stage sets input_hold_margin (ps) before it reads the constraints, and then
# repairs every input against a minimum delay that much below zero. Sign-off leaves it unset.
if {![info exists ::input_hold_margin]} {
  set ::input_hold_margin 0
}

# The top's mean arrival here counts its own registers only, while the flat check counts every register
# of both levels, whose mean the slice registers put some 13 ps later at SS. The flow's route swap stage
# sets port_flat_margin (ps) to time the core ports' input setup and output hold that much tighter.
# Sign-off leaves it unset.
if {![info exists ::port_flat_margin]} {
  set ::port_flat_margin 0
}

proc port_budget {outside delay inputs outputs {margin 0}} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$delay + $margin}] [get_ports $inputs]
    set_input_delay {*}$outside -min [expr {-$::input_hold_margin}] [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min [expr {-$margin}] [get_ports $outputs]
  }
}

port_budget $core_outside 500 {pb_in_valid[*] pb_in_desc[*]} {pb_in_ready[*]} $::port_flat_margin
port_budget $core_outside 450 {pb_out_ready[*]} {pb_out_valid[*] pb_out_desc[*] pb_out_verdict[*]} $::port_flat_margin
port_budget $core_outside 610 {eng_disp_credit[*]} {eng_disp_valid[*] eng_disp_data[*]} $::port_flat_margin
port_budget $core_outside 555 {eng_ret_valid[*] eng_ret_data[*]} {eng_ret_ready[*]} $::port_flat_margin
port_budget $apb_outside 4000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# Scan chains 0 to 35 run on clk (four a slice, then the top's core chains), chain 36 on pclk. The scan
# enable and test mode are timed on clk where no case analysis holds them.
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set scan_delay [expr {$core_period / 2}]
set core_scan_in [lmap chain $core_chains {string cat scan_in\[$chain\]}]
set core_scan_out [lmap chain $core_chains {string cat scan_out\[$chain\]}]
port_budget $core_outside $scan_delay [concat scan_en test_mode $core_scan_in] $core_scan_out
port_budget $apb_outside $scan_delay {scan_in[36]} {scan_out[36]}

# Resets
# rst_n and presetn are asynchronous at the pins and feed the first stage of their reset synchronisers.
# Each is tied to its own domain's clock only so that its paths start somewhere, and without the mean
# register arrival, which the bound below would otherwise count as part of the path (950 ps in run T4).
# They are bounded to one core period, with clock latency left out, instead of timed against a clock
# edge, and they carry no hold check, because the synchroniser absorbs any arrival time. With test_mode
# high the same bound covers their paths through the synchroniser bypass.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Address, write data and the write flag cross from pclk to clk, and read data and status back, under a
# four-phase request and acknowledge handshake with two-flop synchronisers on request, acknowledge and
# the core reset. The data is held stable until the other side has synchronised the handshake, at least
# two cycles of the receiving clock, so each direction is bounded to one core period with clock latency
# left out, and hold is not checked between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
