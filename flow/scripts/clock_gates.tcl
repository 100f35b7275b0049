# Clock gate copies, so that no gate drives more than 24 flops

set block [ord::get_db_block]

# Clock gates near the leaves
# Synthesis gives one gate to each enable, up to 512 flops on one gate, and the builder balances the
# free flops against the deepest gated subtree with delay buffers. Each gate is split by location into
# copies of at most 24 flops, and of at most most_span where the caller sets it, so that a gate's own
# tree is one small level and the balance costs little.
# The gates are SLVT, as are the tree's buffers, to keep the insertion inside the flat budget. A caller
# can ask for a stronger gate (gate_master_name).
if {![info exists gate_master_name]} {
  set gate_master_name ICGx3_ASAP7_75t_SL
}
set gate_master [[ord::get_db] findMaster $gate_master_name]
if {![info exists most_sinks]} {
  set most_sinks 24
}
if {![info exists most_span]} {
  set most_span inf
}

proc split_sinks {sinks} {
  global most_sinks most_span
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $most_sinks && $spread_x + $spread_y <= $most_span} {
    return [list $sinks]
  }
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $axis] $sink}]]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set upper [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_sinks $lower] [split_sinks $upper]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [split_sinks [$gated_net getITerms]]
  set groups [lmap group $groups {lsearch -all -inline -not -exact $group [$gate findITerm GCLK]}]
  set groups [lsearch -all -inline -not -exact $groups {}]
  $gate swapMaster $gate_master
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copies"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}]"
