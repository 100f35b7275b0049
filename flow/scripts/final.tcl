# Fill, final checks and the files that sign-off and the next level read

set corners {slow fast}
source flow/scripts/load.tcl
set routed 5_2_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed $::env(ROUTED_STAGE)
}
read_db $build/$routed.odb
restrict_cells
set block [ord::get_db_block]

# Fill
# Decap first, then plain fill, in the gaps that placement left. Fill has no signal pins, so the routing
# stays as it is. The partial blockages that kept room beside the sketch adders go first, because fill
# leaves them empty and the n-well between a channel row's two end taps would be cut there (run S8).
# Full blockages, such as the plain channels between slices, stay.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every signal net routed, no router marker left
set open 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && $terms > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
set report [open $build/reports/${routed}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Final: $open signal nets without a wire, $markers router markers"

# A Verilog module cannot hold a wire and an instance of one name, and sign-off reads the netlist with
# Yosys. Nets named like an instance get a suffix (run T4's fanout buffers named their output nets so).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extracted timing at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock insertion
# Mean clock arrival at the register and register file clock pins, counted from the first buffer at the
# clock pin, with the late (slow corner) delays. The level above balances its own registers to it.
# A level that the one above drives from a repeater beside its clock pin (CLOCK_PIN_DRIVER) is timed
# with that repeater, because the SDC's BUFx2 gave the slice's tree a slow edge and put its registers
# 17.4 ps later than under the top's BUFx16f (run S12: 254.9 against 237.5 ps).
if {[info exists ::env(CLOCK_PIN_DRIVER)]} {
  set_driving_cell -lib_cell $::env(CLOCK_PIN_DRIVER) -pin Y [get_ports clk]
}
set port_arrival inf
foreach pin [get_pins -of_objects [get_nets clk]] {
  set port_arrival [expr {min($port_arrival, [get_property $pin arrival_max_rise])}]
}
set total 0.0
set count 0
set earliest inf
set latest -inf
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
  set total [expr {$total + $arrival}]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
  incr count
}
set mean [expr {$total / $count}]
puts [format "Clock: mean register arrival %.1f ps after the clock pin (%.1f to %.1f ps), over %d clock pins" \
  $mean $earliest $latest $count]
set latency_file [open $build/6_clock_latency.txt w]
puts $latency_file [format "%.1f" $mean]
close $latency_file
# The level above also needs the spread, to judge the skew across both levels
set range_file [open $build/6_clock_range.txt w]
puts $range_file [format "%.1f %.1f" $earliest $latest]
close $range_file
report_design_area

# A level that sets FINAL_KEEP_MARKERS keeps its files with router markers left, so that sign-off can
# judge the layout, and the markers stand in its open items.
if {$open > 0 || ($markers > 0 && ![info exists ::env(FINAL_KEEP_MARKERS)])} {
  error "$open unrouted nets and $markers router markers"
}
