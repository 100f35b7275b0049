# Clock insertion delay and skew at every register and macro clock pin of the flat dispatcher (sta)

puts "Report of scripts/clock_insertion.tcl"

set insertion_limit 595.0
set skew_limit 100.0
set bin 25.0

proc fail_all {reason} {
  global corner
  puts "CLOCK_INSERTION FAIL corner=$corner clock=all max=n/a min=n/a skew=n/a reason=\"$reason\""
  exit 1
}

if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  fail_all $message
}
if {[llength $unannotated] || $partial} {
  fail_all "[llength $unannotated] loaded drivers unannotated, $partial partially annotated"
}
puts "Design $design, mode $mode, corner $corner"

# Sinks
# Register clock pins come from the timer, which lists the register file's read clock but not its
# write clock, so both macro clock pins are added by name.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {wclk rclk}} {
      lappend sinks $pin
    }
  }
}

# Arrival of the rising clock edge at each sink, midway between its early and late arrival, as the
# derates widen both sides alike
proc rise_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

set arrivals {}
set stray {}
foreach pin [lsort -unique $sinks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend stray "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list [rise_arrival $pin] [get_full_name $pin]]
}

# Insertion counts from the clock port. The SDC's driving cell on the port delays the whole tree
# (about 60 ps on the slice alone at the slow corner), so the earliest arrival among the port net's
# loads is taken as the start. That also leaves out the port net's shortest wire, well under 1 ps.
proc port_arrival {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set loads [sta::net_load_pins [[$port term] net]]
  return [tcl::mathfunc::min {*}[lmap load $loads {rise_arrival $load}]]
}

# Extremes, histogram and result of each clock
set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $arrivals $clock]} {
    puts "CLOCK_INSERTION FAIL corner=$corner clock=$clock max=n/a min=n/a skew=n/a reason=\"no sink\""
    set failed 1
    continue
  }
  set start [port_arrival $clock]
  set sorted [lsort -real -index 0 [lmap entry [dict get $arrivals $clock] {
    list [expr {[lindex $entry 0] - $start}] [lindex $entry 1]
  }]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr {$high - $low}]

  puts "\nClock $clock: [llength $sorted] sinks, port driver [format %.1f $start] ps left out"
  puts [format "  max %7.1f ps  %s" $high $high_pin]
  puts [format "  min %7.1f ps  %s" $low $low_pin]
  set counts {}
  foreach entry $sorted {
    dict incr counts [expr {int(floor([lindex $entry 0] / $bin))}]
  }
  for {set index [expr {int(floor($low / $bin))}]} {$index <= int(floor($high / $bin))} {incr index} {
    set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
    puts [format "  %4.0f-%4.0f ps %6d" [expr {$index * $bin}] [expr {($index + 1) * $bin}] $count]
  }

  # Parts of the insertion: the slices' clock pins, each slice's registers after its own pin, and the
  # top's registers. A slice pin is timed at the output of the buffer that drives it, because the
  # timer gives a hierarchical pin no arrival of its own.
  set slice_pins [get_pins -quiet u_slice*/clk]
  if {$clock eq "clk" && [llength $slice_pins]} {
    set pin_arrival [dict create]
    foreach pin $slice_pins {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        puts "CLOCK_INSERTION FAIL corner=$corner clock=$clock max=n/a min=n/a skew=n/a reason=\"no single driver of [get_full_name $pin]\""
        exit 1
      }
      dict set pin_arrival [lindex [split [get_full_name $pin] /] 0] [expr {[rise_arrival $driver] - $start}]
    }
    set inside {}
    set top {}
    foreach entry $sorted {
      lassign $entry arrival name
      set owner [lindex [split $name /] 0]
      if {[dict exists $pin_arrival $owner] && [string first / $name] > 0} {
        lappend inside [expr {$arrival - [dict get $pin_arrival $owner]}]
      } else {
        lappend top $arrival
      }
    }
    foreach {part values} [list "slice clock pins" [dict values $pin_arrival] "slice registers after their pin" $inside \
        "top registers" $top] {
      if {[llength $values] == 0} {
        continue
      }
      set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
      puts [format "  part %-32s mean %6.1f min %6.1f max %6.1f ps over %d" $part $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }

  set faults {}
  if {$high > $insertion_limit} {
    lappend faults "insertion over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    lappend faults "skew over $skew_limit ps"
  }
  set figures [format "max=%.1f min=%.1f skew=%.1f" $high $low $skew]
  if {[llength $faults]} {
    puts "CLOCK_INSERTION FAIL corner=$corner clock=$clock $figures reason=\"[join $faults {, }]\""
    set failed 1
  } else {
    puts "CLOCK_INSERTION PASS corner=$corner clock=$clock $figures"
  }
}
if {[llength $stray]} {
  puts "\nSinks without exactly one clock: [llength $stray], first [lrange $stray 0 4]"
  puts "CLOCK_INSERTION FAIL corner=$corner clock=none max=n/a min=n/a skew=n/a reason=\"[llength $stray] sinks without exactly one clock\""
  set failed 1
}
exit $failed
