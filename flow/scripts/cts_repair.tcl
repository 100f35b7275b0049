# Setup and hold repair with propagated clocks at the slow and fast corners

set corners {slow fast}
source flow/scripts/load.tcl
read_db $build/4_2_chains.odb
restrict_cells
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# Constraints with the tree in, so that clocks are propagated and the port budgets count from the mean
# register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# Early gated branches
# The tree builder balances a clock gate's branch only coarsely against the free ones. A gate whose
# registers are clocked more than 40 ps ahead of the mean register arrival gets delay buffers at its
# output until it is within 25 ps. In run S8 the epoch-valid flags of one sketch row sat on such a gate
# copy, 84 ps early at SS, and they take port inputs, so they broke the port skew limit.
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {[get_property $pin name] eq "CLK"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each gate is compared with the registers of its own clock. The top's pclk registers sit some 400 ps
# before its clk registers, and against the mean of both its pclk gates took up to 19 delay buffers each.
set registers [dict create]
set gates {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set clock [get_property $pin clocks]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  } elseif {$clock ne ""} {
    dict lappend registers [get_full_name $clock] $pin
  }
}
set register_means [dict map {clock pins} $registers {mean_arrival $pins}]
set delay_count 0
foreach gate $gates {
  set clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
  if {$clock eq ""} {
    continue
  }
  set register_mean [dict get $register_means [get_full_name $clock]]
  set gate_clock [get_pins -of_objects $gate -filter "name == GCLK"]
  set sinks [clock_sinks [get_nets -of_objects $gate_clock]]
  if {$sinks eq "" || $register_mean - [mean_arrival $sinks] <= 40} {
    continue
  }
  while {$register_mean - [mean_arrival $sinks] > 25} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $gate_clock] \
      -buffer_name clock_gate_delay_$delay_count -net_name clock_gate_delay
    incr delay_count
  }
  puts [format "Clock: gate %s, %d registers, %.1f ps before the mean of %.1f ps" [get_full_name $gate] \
    [llength $sinks] [expr {$register_mean - [mean_arrival $sinks]}] $register_mean]
}
puts "Clock: $delay_count delay buffers behind early clock gates"

# Parasitics of the new delay buffers' nets. Without this, repair_timing stopped with signal 11 in its
# first timing update at the top (run T8).
estimate_parasitics -placement

# Setup, then hold
# Hold is repaired against a margin of 10 ps over the 8 ps uncertainty, because the flat top analysis
# has read hold inside a block some picoseconds worse than the block alone.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/4_cts.odb
