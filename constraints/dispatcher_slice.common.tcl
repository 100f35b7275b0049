# dispatcher_slice constraints shared by every mode, read after the mode's clock and case analysis

# Clock
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Drivers and loads
# Drivers are left out while timing views are written, because write_timing_model adds a driver's delay
# to every arc of its pin, and the top times its own drivers. With the input drivers in, the fast view's
# hold checks at the slice inputs came out 25 ps short (status_clear[2]: 95.6 ps against 120.4 ps
# without), which hid run T12b's hold misses into slices 2 and 3 from the top and left them to the flat
# check (-14.3 ps).
if {!([info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macro has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
#
# A delay is the part of the 1111 ps cycle spent outside the slice, counted from the mean clock arrival at
# the slice registers. The slice keeps 1111 - 35 - delay for its own side of the path.
#
# | group            | inputs                                   | in  | outputs                        | out |
# |------------------|------------------------------------------|-----|--------------------------------|-----|
# | ingress          | pb_in_valid, pb_in_desc                  | 750 | pb_in_ready                    | 750 |
# | egress           | pb_out_ready                             | 750 | pb_out_valid, _desc, _verdict  | 750 |
# | dispatch         | disp_ready, disp_grant, disp_drop        | 400 | disp_valid, _engine, _data,    | 700 |
# |                  |                                          |     | disp_cancel, _cancel_index     |     |
# | return           | ret_valid, ret_data                      | 400 |                                |     |
# | promotion        | promo_token, promo_set                   | 400 | promo_valid, _engines, _count  | 700 |
# | config, status   | cfg_*, status_sel, _clear, _spare_clear  | 400 | status_data, status_spare      | 700 |
# | reset            | rst_n, cold_rst_n                        | 400 | none                           |     |
# | test             | scan_en, test_mode, scan_in              | 400 | scan_out                       | 700 |
#
# Packet-buffer ports take the top's pin budget (500 ps in, 450 ps out) plus the top's share for the port
# buffer at the die edge and the M7 route over the south row of slices and the spine, about 180 um for a
# north-row slice: 250 ps in and 300 ps out. The slice keeps 326 and 326 ps. The ingress share cannot
# grow, because pb_in_valid reaches the intake clock gate's enable, which is checked against the gate's
# early clock (850 ps missed that check by 83 ps after the tree).
#
# Every other input leaves a top register, and 400 ps covers its clock-to-output time at the slow corner
# (about 120 ps for a scan flop) and a buffered route of up to 300 um from the middle of the spine to the
# farthest slice. Every output is a slice register, so the slice needs little more than its
# clock-to-output time, and the top keeps 700 ps for the route and the logic ahead of its own register
# (the dispatch skid, the promotion charge adders and the status read mux). Minimum delays are zero throughout, and the shift mode keeps the same delays.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {delay ports} {
  global outside
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

proc output_budget {delay ports} {
  global outside
  set_output_delay {*}$outside -max $delay [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

input_budget 750 {pb_in_valid pb_in_desc[*]}
output_budget 750 {pb_in_ready}

input_budget 750 {pb_out_ready}
output_budget 750 {pb_out_valid pb_out_desc[*] pb_out_verdict[*]}

input_budget 400 {disp_ready disp_grant disp_drop}
output_budget 700 {disp_valid disp_engine[*] disp_data[*] disp_cancel disp_cancel_index[*]}

input_budget 400 {ret_valid ret_data[*]}

input_budget 400 {promo_token promo_set[*]}
output_budget 700 {promo_valid promo_engines[*] promo_count[*]}

input_budget 400 {cfg_* status_sel[*] status_clear[*] status_spare_clear}
output_budget 700 {status_data[*] status_spare}

input_budget 400 {rst_n cold_rst_n}

# Slice number
# The top ties slice_id to the instance's number, so it never changes and gets a bound of one cycle with
# no hold check. With a budget, hold repair padded it with 70 ps of buffers that broke setup (run S10).
set_max_delay -ignore_clock_latency 1111 -from [get_ports slice_id[*]]
set_false_path -hold -from [get_ports slice_id[*]]

input_budget 400 {scan_en test_mode scan_in[*]}
output_budget 700 {scan_out[*]}
