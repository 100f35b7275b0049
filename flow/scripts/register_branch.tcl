# Delay of the top's register branch, which follows the trunk's end and precedes the branch's root

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The slice's own tree adds its mean register arrival (written by the slice's final stage) after its
# clock pin. The chain of BUFx4 ahead of clock_registers is built again with as many buffers as bring
# the top's mean register arrival to the slices'. Parasitics must be estimated and clocks propagated.
proc balance_register_branch {latency_file} {
  set block [ord::get_db_block]
  set slice_latency [string trim [read [open $latency_file]]]
  set slice_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slice_clock_pins "[$inst getName]/clk"
    }
  }
  set register_clock_pins {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_clock_pins [get_full_name $pin]
    }
  }
  set slice_arrival [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
  set register_arrival [mean_arrival $register_clock_pins]

  # Present chain, from the root back to the trunk's end
  set root [$block findInst clock_registers]
  set root_input [$root findITerm A]
  set chain {}
  set net [$root_input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_register_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set trunk_end $net
  set buffer_delay 26.0
  set count [expr {max(0, [llength $chain] + int(round(($slice_arrival - $register_arrival) / $buffer_delay)))}]
  puts [format "Clock: slice registers at %.1f ps, top registers at %.1f ps with %d delay buffers, %d now" \
    $slice_arrival $register_arrival [llength $chain] $count]

  # New chain at the root's place
  lassign [$root getLocation] x y
  $root_input disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $root_input connect [delay_chain $trunk_end $count clock_register_delay $x $y]
  detailed_placement
  return $slice_arrival
}

# A chain of BUFx4 delay buffers at one place, named prefix_0 on; returns the chain's output net
proc delay_chain {input count prefix x y} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master "${prefix}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_$index"]
    [$buffer findITerm Y] connect $net
  }
  return $net
}
