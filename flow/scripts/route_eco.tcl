# Threshold-voltage swaps on the routed database, with extracted parasitics

# The earlier stages repair on estimated wires, and the routed top still missed by a few tens of
# picoseconds where only extraction shows it (run T10: hold -19.9 ps at FF on register paths that the
# hold stage had passed with 15 ps of margin). The kit's R, L and SL flavours of a cell share one
# layout outline and pin shapes, so swapping between them changes no wire, and this stage needs no
# placement or routing. Cells faster than needed get a slower flavour where hold fails, and cells on
# failing setup paths a faster one.
set corners {slow fast typ}
source flow/scripts/load.tcl
set start [expr {[info exists ::env(ROUTE_ECO_START)] ? $::env(ROUTE_ECO_START) : "5_2_route"}]
set stage [expr {[info exists ::env(ROUTE_ECO_STAGE)] ? $::env(ROUTE_ECO_STAGE) : "5_3_eco"}]
read_db $build/$start.odb
restrict_cells
set block [ord::get_db_block]

# Net names as in the extraction session
# With the instance names of the register branch's repeaters, the SPEF's internal nodes of those nets
# read as unknown instance pins (1,001 STA-1652 warnings in run T12), and the clock arrived so
# differently that this stage timed hold at FF +10.3 ps where the final stage read -9.9 ps.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
set ::port_flat_margin $::env(PORT_FLAT_MARGIN)
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

# Extracted parasitics, from a session of their own (route_extract.tcl)
# A swapped cell's nets lose their annotation in this session, which showed paths 4.8 ns late that a new
# session timed at -242 ps in a trial on run T10. Each round therefore decides every swap first, makes
# them, and reads the parasitics again.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/5_2_route.spef
  }
}
read_parasitics
puts "Before swaps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Swaps
# Each cell on the data path of a path under the target slack, the launching register included, goes
# one flavour along (slower for hold, faster for setup) where every path through its outputs keeps the
# room given on the other side. The paths are read out before any swap, since a swap frees them, and
# paths through the scan ports can be left out.
proc vt_neighbour {master steps} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell vt] || ![dict exists $steps $vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get $steps $vt]]
}

proc room {cell slack} {
  set room inf
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set room [expr {min($room, [get_property $pin $slack])}]
  }
  return $room
}

# A clock buffer or gate is left alone, because its flavour moves every register under it. In run T12
# the paths' clock pins brought 135 of them into the swaps, the mean register arrival rose by 6.9 ps,
# and sign-off's port skew at SS went from 54.5 ps (T11) to 64.7 ps against 55.6 ps.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_round {delay target steps slack least skip_scan} {
  set ends 0
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set pins [[$path_end path] pins]
    if {$skip_scan && [lsearch -glob [lmap pin $pins {get_full_name $pin}] *scan_*] >= 0} continue
    incr ends
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![drives_clock $inst]} {
        dict set cells [$inst getName] [list $inst [$pin instance]]
      }
    }
  }
  set swaps {}
  dict for {name cell} $cells {
    lassign $cell inst instance
    set master [vt_neighbour [$inst getMaster] $steps]
    if {$master ne "NULL" && [room $instance $slack] >= $least} {
      lappend swaps $instance [$master getName]
    }
  }
  foreach {instance master} $swaps {
    replace_cell $instance $master
  }
  read_parasitics
  return [list $ends [expr {[llength $swaps] / 2}]]
}

# Hold first, then setup, each for up to four rounds
# Hold takes paths under 10 ps, one flavour slower (SL to L, L to R) with 40 ps of setup slack kept. A
# step costs about 10 ps at the slow corner. The margin covers the difference to sign-off, which read
# T10's worst hold path 6.9 ps worse than this stage's timing.
# Setup takes paths under 15 ps, one flavour faster (R to L, L to SL) with 15 ps of hold slack kept.
# Sign-off read three engine return inputs of run T11 3.4 ps short, where this stage had timed every
# functional path above 5 ps.
# The resizer's own swaps need a global route, which this session does not have (they crashed in a
# trial on run T10). Paths through the scan ports are left out, because the flow's constraints time
# the scan inputs in the functional mode, and sign-off does not.
set swapped_cells [dict create Hold 0 Setup 0]
foreach {side delay target steps slack least skip_scan} {
  Hold min 10.0 {SL L L R} slack_max 40.0 0
  Setup max 15.0 {R L L SL} slack_min 15.0 1
} {
  for {set round 1} {$round <= 4} {incr round} {
    lassign [swap_round $delay $target $steps $slack $least $skip_scan] ends swapped
    dict incr swapped_cells $side $swapped
    puts "$side round $round: $ends endpoints under $target ps, $swapped cells swapped"
    if {$swapped == 0} break
  }
}

# Nothing may have moved or changed its outline
set changed 0
dict for {name placed} $before {
  lassign $placed master location
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    error "$name was removed or moved"
  }
  set now [$inst getMaster]
  if {$now ne $master} {
    if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
      error "$name changed outline from [$master getName] to [$now getName]"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "cells were added"
}
puts "Route ECO: [dict get $swapped_cells Hold] cells made slower for hold, [dict get $swapped_cells Setup] faster for setup, $changed changed in all"

puts "After swaps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast typ} {
  puts "Corner $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}

# The routing is the detailed route's, so its marker report stands for this database too.
file copy -force $build/reports/5_2_route_drc.rpt $build/reports/${stage}_drc.rpt
write_db $build/$stage.odb
