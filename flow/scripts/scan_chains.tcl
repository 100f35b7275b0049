# Scan chain stitching once the clock tree is built
#
# Each clock domain gets its own chains, so no chain mixes clocks and no lockup latch is needed. Flops on
# one clock leaf stay together, so that most shift paths run between flops of one leaf and need no hold
# buffer. Leaves are ordered along a serpentine of two-row bands across the core, as are the flops of a
# leaf, and the order is cut into chains of equal length. SDFH has only QN, so every stage inverts, and
# the chain's parity follows its length.

source flow/scripts/load.tcl
read_db $build/4_1_cts.odb
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# Chains of each domain: {clock port} {first scan port index} {chain count}
set domains $::env(SCAN_DOMAINS)

# Clock port of a flop, through the clock buffers and gates ahead of it
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes a $master"
    }
  }
}

# Net on a pin, created when the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string map {\[ _ \] {}} $pin]"]
    $iterm connect $net
  }
  return $net
}

# Port buffer at the pin, legalised later
proc port_buffer {bterm name} {
  global block buffer_master
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Output buffer from a chain's last net to its port, in place of the tie cell that the RTL's constant
# left there
proc drive_scan_out {port net} {
  global block
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer $scan_out "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port $inst] $inst
  }
}

# Serpentine order over two-row bands, of flops and of leaves by their centre
set site [[lindex [$block getRows] 0] getSite]
set band [expr {2 * [$site getHeight]}]
proc serpentine {items} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc leaf_order {insts} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set ordered {}
  foreach centre [serpentine $centres] {
    set members [dict get $leaves [lindex $centre 2]]
    set placed [lmap inst $members {concat [$inst getLocation] $inst}]
    lappend ordered {*}[lmap item [serpentine $placed] {lindex $item 2}]
  }
  return $ordered
}

set stitched 0
foreach {clock first count} $domains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set ordered [leaf_order [dict get $flops $clock]]
  set total [llength $ordered]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]

    # A synchroniser's first stage may be metastable, so it never drives a scan output. The last flop
    # that is no first stage moves to the end, which keeps the chain's length and strip. Swapping the
    # last two alone left u_apb_reset.stage1_q_reg at the end of chain 36 in run T13, behind another
    # first stage.
    set last [lindex $members end]
    if {[string match *stage1_q* [$last getName]]} {
      set index [llength $members]
      while {[incr index -1] >= 0 && [string match *stage1_q* [[lindex $members $index] getName]]} {}
      if {$index < 0} {
        error "chain $chain on $clock holds only synchroniser first stages"
      }
      set moved [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $moved
    }

    set port [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan port $port"
    }

    # Input buffer
    set in_buffer [port_buffer $scan_in "scan_in_buffer_$port"]
    set in_net [$scan_in getNet]
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
    }
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$in_buffer findITerm Y] connect $previous

    # Flops, each SI from the QN before it
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "[$flop getName] is already on a chain"
      }
      $si connect $previous
      set previous [pin_net $flop QN]
    }

    drive_scan_out $port $previous

    puts [format "Scan: chain %d on %s, %d flops, first %s, last %s" $port $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr stitched [llength $members]
  }
}

# Chains through hardened blocks
# A block's scan inputs already hang on the level's scan ports. Its scan outputs join the next ports in
# instance order, each through an output buffer in place of the tie cell.
if {[info exists ::env(SCAN_BLOCKS)]} {
  lassign $::env(SCAN_BLOCKS) block_master block_chains
  set blocks [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $block_master ? [$inst getName] : [continue]}
  }]]
  set port 0
  foreach name $blocks {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $block_chains} {incr chain} {
      drive_scan_out $port [pin_net $inst "scan_out\[$chain\]"]
      incr port
    }
  }
  puts "Scan: $port chains through [llength $blocks] $block_master blocks"
}

# Every scan flop on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  error "$loose scan flops are on no chain"
}
puts "Scan: $stitched flops stitched"

global_connect
detailed_placement
check_placement -verbose

write_db $build/4_2_chains.odb
