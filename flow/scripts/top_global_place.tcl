# Top global placement and repair at the slow corner, clocks still ideal

source flow/scripts/load.tcl
read_db $build/2_3_scan.odb
restrict_cells
read_sdc $::env(FLOW_SDC)

# Parasitics
# The platform gives M8 and M9 no resistance. They carry only power here, but every later report and
# drop analysis needs a value, so they get the extraction rules' figures from the start.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Strip density
# The port strips and the side strips beside the slice rows are kept for the port buffers. Uncapped, the
# placer packs the engine registers and then the return crossbar into the 10 um north strip and strings
# their logic along the edge. The strips are held to 10% for global placement only, because the detailed
# placer takes a partial blockage for a full one.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top 0
set north_bottom [$core yMax]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$core yMax] / 2} {
    set south_bottom [$box yMin]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [$box yMax]
  }
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
set strips [list \
  [list [$core xMin] [$core yMin] [$core xMax] $south_bottom] \
  [list [$core xMin] $north_top [$core xMax] [$core yMax]] \
  [list [$core xMin] $south_bottom $west_edge $south_top] \
  [list $east_edge $south_bottom [$core xMax] $south_top] \
  [list [$core xMin] $north_bottom $west_edge $north_top] \
  [list $east_edge $north_bottom [$core xMax] $north_top]]
set caps {}
foreach strip $strips {
  set cap [odb::dbBlockage_create $block {*}$strip]
  $cap setMaxDensity 10
  lappend caps $cap
}

# High-fanout nets
# The scan enable reaches 8,291 pins and three enables reach 500 to 1,300. The resizer rebuilds such a
# net's Steiner tree at every step of its repair, and on the scan enable one repair ran for over half an
# hour. Each of them gets a buffer tree first, 24 loads a buffer in instance-name order, so that the
# loads of one buffer are bits of one register. The placer then puts every buffer among its loads.
set fanout_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fanout_limit 256
set fanout_group 24
proc buffer_tree {net} {
  global block fanout_master fanout_group
  set loads [lsort -dictionary -index 0 [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] $iterm] : [continue]}
  }]]
  set level 0
  while {[llength $loads] > $fanout_group} {
    set drivers {}
    for {set start 0} {$start < [llength $loads]} {incr start $fanout_group} {
      set name "[$net getName]_fanout_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $fanout_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $branch
      foreach load [lrange $loads $start [expr {$start + $fanout_group - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend drivers [list $name [$buffer findITerm A]]
    }
    foreach driver $drivers {
      [lindex $driver 1] connect $net
    }
    set loads $drivers
    incr level
  }
  return $level
}
set wide_nets {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] <= $fanout_limit || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set clock_pins [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] in {CLK clk} ? 1 : [continue]}
  }]
  if {[llength $clock_pins] == 0} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set loads [llength [$net getITerms]]
  puts "Fanout: [$net getName], $loads pins, [buffer_tree $net] levels of buffers"
}

# Placement
# The slices are fixed, and rows exist only in the spine, the port strips and the side strips. The
# placer's own timing repairs are not kept, so that no port net carries a buffer yet.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# Engine credit registers at their ports
# The placer put every credit register beside the engine counters in the spine, up to 433 um from its
# north port, and eng_disp_credit[15] then missed setup at SS by 14.3 ps through five repeaters (run
# T12b). Each register goes to the north strip under its port, with the gate that feeds it, so that the
# input is captured at the edge and the counters get the whole next cycle.
set strip_y [expr {($north_top + [$core yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {![regexp {^eng_disp_credit\[(\d+)\]$} [$bterm getName] -> engine]} {
    continue
  }
  set register [$block findInst "u_engine_credit.credit_q\\\[$engine\\\]_reg"]
  if {$register eq "NULL"} {
    error "no credit register for [$bterm getName]"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_net [$bterm getNet]
  set moved [list $register]
  set driver [[[$register findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq $port_net} {
        lappend moved $gate
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $strip_y
  }
  puts "Credit input [$bterm getName]: [llength $moved] cells to the north strip"
}

# Port buffers
# Added after placement, so that each one is put at its pin and stays in the strip. The flow's
# constraints hold no test port by case analysis, which buffer_ports would pass over, so scan_en and
# test_mode get theirs here too.
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Electrical and setup repair
repair_design
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

report_design_area
write_db $build/3_1_global_place.odb
