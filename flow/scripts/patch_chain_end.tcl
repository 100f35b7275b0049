# Scan chains that end on a synchroniser's first stage, reordered on the routed database

# Sourced by the patch stage. A chain whose scan output is driven by a first stage gets the nearest flop
# before it that is no first stage moved to its end: the flop after that one takes its scan input, the
# moved flop takes the first stage's output, and the scan output takes the moved flop's. Buffers on the
# scan paths stay where they are. The tree stage's chain order avoids this from run T13 on.

# Flop that drives a net, through buffers
proc scan_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Scan input pin that a flop's output reaches, through buffers
proc scan_next {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set reordered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set out_pin [$buffer findITerm A]
  set last [scan_source [$out_pin getNet]]
  if {$last eq "NULL" || ![string match *stage1_q* [$last getName]]} {
    continue
  }

  # Nearest flop before the end that is no first stage
  set moved $last
  while {[string match *stage1_q* [$moved getName]]} {
    set moved [scan_source [[$moved findITerm SI] getNet]]
    if {$moved eq "NULL" || ![string match SDFH* [[$moved getMaster] getName]]} {
      error "[$bterm getName]: no flop before its end that is no synchroniser first stage"
    }
  }
  set next_pin [scan_next $moved]
  set before [[$moved findITerm SI] getNet]
  set after [$next_pin getNet]
  set end [$out_pin getNet]

  $next_pin disconnect
  $next_pin connect $before
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $end
  $out_pin disconnect
  $out_pin connect $after
  puts "Chain end: [$bterm getName] now ends on [$moved getName] after [$last getName]"
  incr reordered
}
if {$reordered == 0} {
  puts "Chain end: every scan output is driven by a flop that is no synchroniser first stage"
}
