# Slice pins, register branch delay and ingress hold delay set again on extracted wires, by flavour swaps

# The tree and global route stages set the register branch's delay with estimates, and run T13's
# extraction put the top's registers 30.8 ps ahead of the slices' registers (the global route estimate
# had the slice pins 27 ps early and the top registers 10 ps late), which gave 108.6 ps of flat skew.
# The hold stage pads every input to 45 ps below its budget's zero, and on the ingress inputs that
# delay ate the top's setup share (flat timing -32.7 ps from pb_in_valid[0] into slice 0, with 59.9 ps
# of hold slack left at FF). Both are mended here by flavour swaps, which change no wire. Removing the
# hold buffers and adding branch delay cells with a patch route was tried first (run T13d), and the
# router crashed while it wrote back the access points of the removed cells.
set corners {slow fast typ}
source flow/scripts/load.tcl
set start [expr {[info exists ::env(BALANCE_START)] ? $::env(BALANCE_START) : "$build/5_3_eco.odb"}]
set spef [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : "$build/5_2_route.spef"}]
read_db $start
restrict_cells
set block [ord::get_db_block]

# Net names as in the extraction session
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

# A swapped cell's nets lose their annotation in the session, so the parasitics are read again after
# every round of swaps.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::spef
  }
}
read_parasitics $corners
puts "Before swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slice clock pins
# Every slice pin is driven by its own SLVT BUFx16f beside it, and on T13 the routed pins still spread
# over 23 ps at SS. The early pins' repeaters take the LVT or RVT flavour that brings them closest to the
# latest pin, so that the slices' registers line up with each other.
proc read_slow {} {
  read_parasitics slow
}

set slice_repeaters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [get_nets -of_objects [get_pins "[$inst getName]/clk"]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lappend slice_repeaters [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  }
}
proc pin_arrival {repeater} {
  return [get_property [get_pins "[$repeater getName]/Y"] arrival_max_rise]
}
proc set_pin_flavour {repeater vt} {
  $repeater swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
}

set arrivals [dict create]
foreach repeater $slice_repeaters {
  dict set arrivals [$repeater getName] SL [pin_arrival $repeater]
}
set latest_pin [tcl::mathfunc::max {*}[lmap repeater $slice_repeaters {dict get $arrivals [$repeater getName] SL}]]
foreach vt {L R} {
  foreach repeater $slice_repeaters {
    set_pin_flavour $repeater $vt
  }
  read_slow
  foreach repeater $slice_repeaters {
    dict set arrivals [$repeater getName] $vt [pin_arrival $repeater]
  }
}
foreach repeater $slice_repeaters {
  set best SL
  foreach vt {L R} {
    set name [$repeater getName]
    if {abs($latest_pin - [dict get $arrivals $name $vt]) < abs($latest_pin - [dict get $arrivals $name $best])} {
      set best $vt
    }
  }
  set_pin_flavour $repeater $best
}
read_slow
foreach repeater $slice_repeaters {
  puts [format "Clock balance: %s %s, slice pin at %.1f ps (SL %.1f ps, latest %.1f ps)" [$repeater getName] \
    [regsub {.*_} [[$repeater getMaster] getName] ""] [pin_arrival $repeater] \
    [dict get $arrivals [$repeater getName] SL] $latest_pin]
}

# Register branch
# The branch's root repeater and the three below it (spine halves and north strip) are SLVT BUFx16f,
# and the tree stage's BUFx4 delay chain ahead of the root is LVT. Other flavours of them move every top
# register alike: on T13 the root's RVT flavour added 20.9 ps and the three lower ones in RVT 29.9 ps.
# Every combination is timed, and the one kept gives the least skew over the top's registers and the
# slices' registers, whose spread after the pin the slice's final stage writes out (6_clock_range.txt).
# Where two tie, the earlier one is kept.
set slice_latency [string trim [read [open $::env(SLICE_CLOCK_LATENCY)]]]
lassign [string trim [read [open $::env(SLICE_CLOCK_RANGE)]]] slice_earliest slice_latest
set pins [lmap repeater $slice_repeaters {pin_arrival $repeater}]
set slice_low [expr {[tcl::mathfunc::min {*}$pins] + $slice_earliest}]
set slice_high [expr {[tcl::mathfunc::max {*}$pins] + $slice_latest}]
set register_pins {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins [get_full_name $pin]
  }
}

set root [$block findInst clock_registers]
set branches {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branches [$iterm getInst]
  }
}
set delay_chain {}
foreach inst [$block getInsts] {
  if {[string match clock_register_delay_* [$inst getName]]} {
    lappend delay_chain $inst
  }
}
proc set_flavours {root_vt branch_vt delay_vt} {
  $::root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$root_vt]
  foreach inst $::branches {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$branch_vt]
  }
  foreach inst $::delay_chain {
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$delay_vt]
  }
  read_slow
  set arrivals [lmap pin $::register_pins {get_property [get_pins $pin] arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {max($high, $::slice_high) - min($low, $::slice_low)}]
  puts [format "Clock balance: root %s, branches %s, delay %s: top registers %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $root_vt $branch_vt $delay_vt $low $high $mean $skew]
  return $skew
}

puts [format "Clock balance: slice registers %.1f to %.1f ps, mean %.1f ps" $slice_low $slice_high \
  [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $slice_latency}]]

# Register taps
# The tree stage lines the taps up on estimated wires. After the route the earliest port registers still
# came 51 to 65 ps before the mean of the top's registers in runs T12 to T14, against 55.6 ps allowed, and
# the same early dispatch registers cost the outputs' flat hold. Below the branches, level by level,
# every H-tree repeater whose registers come early on that mean takes the LVT or RVT flavour that brings
# their mean closest to it, unless that makes the latest of them later than the latest top register was.
# This moves the taps against each other, and the branch flavours below then move them all.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc is_tree_repeater {inst} {
  return [expr {[string match clock_registers* [$inst getName]] && [string match BUFx16f* [[$inst getMaster] getName]]}]
}

# Register clock pins below a clock net down to the next tree repeaters, and those repeaters
proc walk_clock {net} {
  set registers {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers "[$inst getName]/CLK"
    } elseif {[string match ICG* $master]} {
      lassign [walk_clock [[$inst findITerm GCLK] getNet]] below_registers below_repeaters
      lappend registers {*}$below_registers
      lappend repeaters {*}$below_repeaters
    } elseif {[is_tree_repeater $inst]} {
      lappend repeaters $inst
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [walk_clock [[$inst findITerm Y] getNet]] below_registers below_repeaters
      lappend registers {*}$below_registers
      lappend repeaters {*}$below_repeaters
    }
  }
  return [list $registers $repeaters]
}

# Each repeater's registers, and the repeaters of each level below the branches
set level_repeaters [dict create]
set repeater_registers [dict create]
proc collect {inst level} {
  lassign [walk_clock [[$inst findITerm Y] getNet]] registers repeaters
  foreach child $repeaters {
    lappend registers {*}[collect $child [expr {$level + 1}]]
  }
  if {$level >= 2} {
    dict lappend ::level_repeaters $level $inst
    dict set ::repeater_registers [$inst getName] $registers
  }
  return $registers
}
collect $root 0

set arrivals [lmap pin $register_pins {arrival $pin}]
set tap_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set tap_latest [tcl::mathfunc::max {*}$arrivals]
puts [format "Clock taps: top registers %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  $tap_latest $tap_target]

proc register_spread {inst} {
  set arrivals [lmap pin [dict get $::repeater_registers [$inst getName]] {arrival $pin}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

foreach level [lsort -integer [dict keys $level_repeaters]] {
  set early {}
  foreach inst [dict get $level_repeaters $level] {
    if {[llength [dict get $repeater_registers [$inst getName]]] == 0} {
      continue
    }
    lassign [register_spread $inst] mean latest
    if {$mean < $tap_target - 4.0} {
      lappend early $inst
      set present([$inst getName]) [regsub {.*_} [[$inst getMaster] getName] ""]
      set trial([$inst getName],$present([$inst getName])) [list $mean $latest]
    }
  }
  if {[llength $early] == 0} {
    continue
  }
  foreach vt {L R} {
    foreach inst $early {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    }
    read_slow
    foreach inst $early {
      set trial([$inst getName],$vt) [register_spread $inst]
    }
  }
  set changed 0
  foreach inst $early {
    set name [$inst getName]
    set best $present($name)
    foreach vt {SL L R} {
      if {![info exists trial($name,$vt)]} {
        continue
      }
      lassign $trial($name,$vt) mean latest
      lassign $trial($name,$best) best_mean best_latest
      if {$latest <= $tap_latest && abs($mean - $tap_target) < abs($best_mean - $tap_target)} {
        set best $vt
      }
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$best]
    if {$best ne $present($name)} {
      incr changed
    }
  }
  read_slow
  puts "Clock taps: level $level, [llength $early] early repeaters, $changed slower"
  array unset trial
  array unset present
}
set arrivals [lmap pin $register_pins {arrival $pin}]
puts [format "Clock taps: top registers %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

set delay_flavours [expr {[llength $delay_chain] ? {L SL R} : {L}}]
set best {}
foreach flavours {{SL SL} {L SL} {L L} {R SL} {R L} {L R} {R R}} {
  foreach delay_vt $delay_flavours {
    set skew [set_flavours {*}$flavours $delay_vt]
    if {$best eq "" || $skew < $best_skew} {
      set best [list {*}$flavours $delay_vt]
      set best_skew $skew
    }
  }
}
set_flavours {*}$best
puts "Clock balance: root, branches and delay chain [join $best {, }]"

# Input hold buffers
# Every hold buffer on the buffer chain of an ingress or engine return input goes to SLVT, the one with
# most delay first, while the input keeps INPUT_HOLD_KEEP ps of hold slack at the fast and typical
# corners. A swap is counted as taking half the cell's fast delay out, more than the 22 to 37% seen on
# T13. The engine return inputs joined after run T13f, whose flat setup missed by 3.3 ps on
# eng_ret_data[442] behind three hold buffers. This session
# reads the route's one extraction at every corner and gave pb_in_valid[0] 22 ps more hold slack than
# sign-off (82.2 against 59.9 ps), so the kept slack covers that.
read_parasitics $corners
set hold_keep $::env(INPUT_HOLD_KEEP)

proc buffer_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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

set swaps {}
set inputs 0
set trimmed_ports {pb_in_valid[*] pb_in_desc[*] eng_ret_valid[*] eng_ret_data[*]}
foreach object [get_ports $trimmed_ports] {
  set port [get_full_name $object]
  set hold [sta::format_time [[find_timing_paths -from $object -path_delay min] slack] 3]
  set candidates {}
  foreach inst [buffer_chain $port] {
    if {[regexp {^hold} [$inst getName]] && [regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
      lappend candidates [list [cell_delay $inst max] [cell_delay $inst min] $inst]
    }
  }
  set taken 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slow fast inst
    if {$hold - $fast / 2 < $hold_keep} {
      continue
    }
    set hold [expr {$hold - $fast / 2}]
    lappend swaps $inst
    incr taken
  }
  if {$taken} {
    incr inputs
  }
}
foreach inst $swaps {
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
}
puts "Hold trim: [llength $swaps] hold buffers to SLVT on $inputs inputs"
read_parasitics $corners

puts "After swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set worst_input inf
foreach object [get_ports $trimmed_ports] {
  set slack [sta::format_time [[find_timing_paths -from $object -path_delay min] slack] 3]
  set worst_input [expr {min($worst_input, $slack)}]
}
puts [format "Hold trim: worst hold slack %.1f ps on those inputs" $worst_input]

# Swaps change no wire, so the route's marker report stands for this stage too
set markers [expr {[info exists ::env(BALANCE_DRC)] ? $::env(BALANCE_DRC) : "$build/reports/5_2_route_drc.rpt"}]
file copy -force $markers $build/reports/5_4_balance_drc.rpt
write_db $build/5_4_balance.odb
