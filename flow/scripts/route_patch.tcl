# Patch stage on a routed database: new or changed cells, then a new route of the changed nets only

# The edits come from the scripts named by PATCH_EDITS (delay cells for hold, the late change's gates),
# sourced once the incremental global route has started. Cells that were there before stay where they
# are: they are locked while the new cells are legalised. A net keeps its wires unless its pins changed
# or a cell on it moved, so the detailed router lays only those nets and mends what they cross.
set corners {slow fast typ}
source flow/scripts/load.tcl
read_db $::env(PATCH_START)
restrict_cells
set block [ord::get_db_block]
set stage $::env(PATCH_STAGE)

# Net names as in the extraction session
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(PATCH_SPEF)
}
puts "Before the patch"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill goes, and the final stage places it again
remove_fillers

# Start state
# A net's signature is its sorted pin list, and a cell's is its master, place and orientation.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_signature $net]
}
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_signature $inst]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Edits, inside an incremental global route
source flow/scripts/route_layers.tcl
global_route -start_incremental
foreach master $open_blocks {
  $master setType BLOCK
}
foreach edits $::env(PATCH_EDITS) {
  source $edits
}

# New cells start beside the pins they connect to
# A new cell goes to the middle of its placed neighbours. Cells whose neighbours are all new wait for a
# later pass.
proc place_beside_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner getPlacementStatus] ne "NONE"} {
        set box [$other getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}
set unplaced [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
while {[llength $unplaced] > 0} {
  set waiting [lmap inst $unplaced {expr {[place_beside_neighbours $inst] ? [continue] : $inst}}]
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
  }
  set unplaced $waiting
}
global_connect

# Legalise the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose

# Changed cells and nets
set added 0
set moved 0
set resized 0
set reinstated 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $start_cells [$inst getName]]} {
        puts "Patch: net $name keeps its pin names but holds the new cell [$inst getName]"
        set changed 1
        break
      }
      if {[cell_signature $inst] ne [dict get $start_cells [$inst getName]]} {
        lassign [dict get $start_cells [$inst getName]] master
        set now [$inst getMaster]
        set before [[ord::get_db] findMaster $master]
        # A swap to a like cell of the same outline keeps its pin shapes and so its wires
        if {[$inst getLocation] ne [lindex [dict get $start_cells [$inst getName]] 1]
            || [$now getWidth] != [$before getWidth]} {
          set changed 1
          break
        }
      }
    }
  }
  if {$changed} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Patch: $added cells added, $removed removed, $moved moved, $resized resized, [llength $rerouted] nets to route again"
set counts [open $::env(BUILD_DIR)/reports/${stage}_cells.txt w]
puts $counts "added $added"
puts $counts "removed $removed"
puts $counts "moved $moved"
puts $counts "resized $resized"
puts $counts "rerouted [llength $rerouted]"
close $counts

# A preview (PATCH_PREVIEW set) stops here with the edits' timing, where new nets have no wire yet
if {[info exists ::env(PATCH_PREVIEW)]} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# Global route of the changed nets, then the detailed route
foreach master $open_blocks {
  $master setType CORE
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/${stage}_congestion.rpt
foreach master $open_blocks {
  $master setType BLOCK
}

# Whole route on the patch's guides
# With the base's wires kept, the late-change slice's route left 1,278 markers that its iterations never
# took up, 1,184 of them on clock nets with the tree's spacing rule (run E5). Where PATCH_ROUTE_ALL
# is set, every signal and clock net loses its wires and is routed again on the guides, as in the base.
if {[info exists ::env(PATCH_ROUTE_ALL)]} {
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Patch: every net routed again, [llength $rerouted] nets"
}

# A patch can leave a pin of a net that it did not touch without an access point (DRT-1231 on scan pins
# of the late-change slice in build C2), and the router then stops, part way through its iterations.
# The nets of the pins that the stage's log names lose their wires, and so do the patch's own nets, and
# the route runs again. A retry that took up only the named nets ended with 1,278 markers that its
# iterations never worked on.
set stage_log $::env(BUILD_DIR)/logs/$stage.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set file [open $stage_log]
  set text [read $file]
  close $file
  set unrouted 0
  foreach master $open_blocks {
    $master setType CORE
  }
  global_route -start_incremental
  foreach master $open_blocks {
    $master setType BLOCK
  }
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin that DRT-1231 named"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
      puts "Patch: net [$net getName] of $pin routed again"
    }
  }
  if {$unrouted == 0} {
    error "DRT-1231 named no pin on a routed net: $message"
  }
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach master $open_blocks {
    $master setType CORE
  }
  global_route -end_incremental
  foreach master $open_blocks {
    $master setType BLOCK
  }
}
check_antennas
report_design_area
write_db $::env(BUILD_DIR)/$stage.odb
