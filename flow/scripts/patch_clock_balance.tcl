# Register branch delay and input hold buffers on extracted parasitics, sourced by the patch stage

# Register branch
# The tree and global route stages set the branch's delay with estimates, and run T13's extraction put
# the top's registers 30.8 ps ahead of the slices' registers (slow corner, flow timing): the global
# route estimate had the slice pins 27 ps early and the top registers 10 ps late. Here the branch gets
# as many BUFx4 ahead of its root as bring the top's mean register arrival to the slices' pins plus the
# slice's own mean, both on extracted wires.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set slice_latency [string trim [read [open $::env(SLICE_CLOCK_LATENCY)]]]
set slice_pin_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [get_nets -of_objects [get_pins "[$inst getName]/clk"]]
    lappend slice_pin_drivers [get_full_name [get_pins -of_objects $net -filter "direction==output"]]
  }
}
set register_pins {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins [get_full_name $pin]
  }
}
set slice_arrival [expr {[mean_arrival $slice_pin_drivers] + $slice_latency}]
set register_arrival [mean_arrival $register_pins]
set buffer_delay 26.0
set count [expr {int(round(($slice_arrival - $register_arrival) / $buffer_delay))}]
puts [format "Clock balance: slice registers at %.1f ps (pins %.1f, slice %.1f), top registers at %.1f ps, %d delay buffers" \
  $slice_arrival [mean_arrival $slice_pin_drivers] $slice_latency $register_arrival $count]
if {$count < 0} {
  error "top registers later than the slices' registers; the branch has no delay to take out here"
}

set root [$block findInst clock_registers]
set root_input [$root findITerm A]
set input [$root_input getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$root getLocation] x y
$root_input disconnect
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $delay_master clock_register_patch_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set input [odb::dbNet_create $block clock_register_patch_${index}_net]
  [$buffer findITerm Y] connect $input
}
$root_input connect $input

# Input hold buffers
# The hold stage pads every input to 45 ps below its budget's zero at the fast corner, and T13's
# sign-off still found 28 to 67 ps of hold slack on the ingress inputs. That delay costs setup at the
# slow corner, where flat timing read -32.7 ps from pb_in_valid[0] into slice 0. On every ingress input,
# hold buffers inside its buffer chain are taken out, the slowest first, while its hold slack at the
# fast and typical corners stays above INPUT_HOLD_KEEP ps. The chain's last buffer, which drives the
# wire to the slice, stays. This session reads the route's one extraction at every corner and gave
# pb_in_valid[0] 22 ps more hold slack than sign-off (82.2 against 59.9 ps), so the kept slack covers that.
set hold_keep $::env(INPUT_HOLD_KEEP)

proc port_slack {port kind} {
  set path [find_timing_paths -from $port -path_delay $kind]
  if {![llength $path]} {
    return inf
  }
  return [sta::format_time [$path slack] 3]
}

# Buffers that a chain from the port passes, each net having one load
proc buffer_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc cell_delay {inst kind} {
  set name [$inst getName]
  set property [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [expr {[get_property [get_pins $name/Y] $property] - [get_property [get_pins $name/A] $property]}]
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set removed_buffers 0
set trimmed_ports 0
foreach object [get_ports {pb_in_valid[*] pb_in_desc[*]}] {
  set port [get_full_name $object]
  set hold [port_slack $object min]
  set chain [buffer_chain $port]
  set candidates {}
  foreach inst [lrange $chain 0 end-1] {
    if {[string match hold* [$inst getName]]} {
      lappend candidates [list [cell_delay $inst max] [cell_delay $inst min] $inst]
    }
  }
  set gain 0.0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slow fast inst
    if {$hold - $fast < $hold_keep} {
      continue
    }
    puts [format "Hold trim: %s without %s (%.1f ps slow, %.1f ps fast, hold %.1f ps left)" $port \
      [$inst getName] $slow $fast [expr {$hold - $fast}]]
    set gain [expr {$gain + $slow}]
    set hold [expr {$hold - $fast}]
    remove_buffer $inst
    incr removed_buffers
  }
  if {$gain > 0} {
    incr trimmed_ports
  }
}
puts "Hold trim: $removed_buffers buffers taken out on $trimmed_ports inputs"
