# Edits of the late change on the routed slice, called by the edits that eco/patch_slice.py writes

set db [ord::get_db]

proc net_of {inst pin} {
  set cell [$::block findInst $inst]
  if {$cell eq "NULL"} {
    error "late change: no cell $inst"
  }
  set net [[$cell findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "late change: $inst/$pin drives no net"
  }
  return $net
}

proc patch_net {name} {
  return [odb::dbNet_create $::block eco_$name]
}

proc patch_cell {master name connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "late change: cannot create $name"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  return $cell
}

proc gate {master name inputs} {
  set output [patch_net $name]
  patch_cell $master eco_$name [concat $inputs [list Y $output]]
  return $output
}

proc literal {net plain name} {
  if {$plain} {
    return $net
  }
  return [gate INVx1_ASAP7_75t_SL $name [list A $net]]
}

# Carry out of a row's adder
# The counter's top bit is high and the sum's top bit low. The inverted carry is made only for rows
# with an inverted sum net.
proc row_carry {row counter counter_plain sum sum_plain} {
  set counter_bit [literal $counter $counter_plain r${row}_counter]
  set sum_low [literal $sum [expr {!$sum_plain}] r${row}_sum_low]
  set carry [gate AND2x2_ASAP7_75t_SL r${row}_carry [list A $counter_bit B $sum_low]]
  set anchor [[[$sum getFirstOutput] getInst] getLocation]
  return [dict create row $row counter $counter_bit sum_low $sum_low carry $carry inverted NULL anchor $anchor]
}

# Saturation of one sum net: every load of the net moves behind an OR with the carry, or behind an AND
# with the inverted carry where the net holds the inverted sum. A register's data input (half low or
# high) takes the carry qualified by the half select, since its net also carries the other half's word.
proc saturate {row bit net plain carry_name half} {
  upvar 1 $carry_name carry
  # The row's carry reads the sum's top bit itself, so the patch's own gates keep the unsaturated net.
  # Moving them too would close a loop through the carry.
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match eco_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
    error "late change: sum net [$net getName] of row $row bit $bit has no loads to move"
  }
  set saturated [patch_net r${row}_sum${bit}_$half]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $saturated
  }
  if {$half ne "all"} {
    if {![dict exists $carry $half]} {
      set select [dict get $carry index]
      if {$half eq "high"} {
        set select [gate INVx1_ASAP7_75t_SL r${row}_index_high [list A $select]]
      }
      dict set carry $half [gate AND2x2_ASAP7_75t_SL r${row}_carry_$half [list A [dict get $carry carry] B $select]]
    }
    patch_cell OR2x2_ASAP7_75t_SL eco_r${row}_sum${bit}_$half [list A $net B [dict get $carry $half] Y $saturated]
  } elseif {$plain} {
    patch_cell OR2x2_ASAP7_75t_SL eco_r${row}_sum$bit [list A $net B [dict get $carry carry] Y $saturated]
  } else {
    if {[dict get $carry inverted] eq "NULL"} {
      dict set carry inverted [gate NAND2x2_ASAP7_75t_SL r${row}_carry_n \
        [list A [dict get $carry counter] B [dict get $carry sum_low]]]
    }
    patch_cell AND2x2_ASAP7_75t_SL eco_r${row}_sum$bit [list A $net B [dict get $carry inverted] Y $saturated]
  }
}

proc live_from {valid_inverted current_inverted} {
  return [list [gate NOR2x1_ASAP7_75t_R live [list A $valid_inverted B $current_inverted]] 1]
}

# Clock leaf without a gate above it, nearest a point
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_free_flop {x y} {
  set best ""
  set checked [dict create]
  foreach inst [$::block getInsts] {
    if {![string match u_sketch.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $checked [$clock getName]]} {
      dict set checked [$clock getName] [ungated $clock]
    }
    if {![dict get $checked [$clock getName]]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "late change: no flop of the sketch on an ungated clock leaf"
  }
  return $best
}

# Meter-saturated flop
# It is set by a live update whose add carries out in any row, and cleared by the spare clear input,
# with the set first. It joins the clock leaf and the scan chain of the nearest ungated sketch flop,
# ahead of that flop in the chain.
proc meter_flop {carries live live_plain reset reset_plain} {
  set carry_nets [lmap carry $carries {dict get $carry carry}]
  set any [gate OR4x1_ASAP7_75t_SL any_carry [list A [lindex $carry_nets 0] B [lindex $carry_nets 1] \
    C [lindex $carry_nets 2] D [lindex $carry_nets 3]]]
  set live [literal $live $live_plain live_high]
  set reset [literal $reset $reset_plain reset_high]

  set clear_port [[$::block findBTerm status_spare_clear] getNet]
  set clear [gate BUFx2_ASAP7_75t_R clear [list A $clear_port]]

  set state_inverted [patch_net meter_saturated_qn]
  set keep [gate NOR2x1_ASAP7_75t_R keep [list A $state_inverted B $clear]]
  set next [gate AO21x1_ASAP7_75t_SL next [list A1 $live A2 $any B $keep]]
  set data [gate AND2x2_ASAP7_75t_SL data [list A $reset B $next]]
  set state [gate INVx1_ASAP7_75t_R state [list A $state_inverted]]

  # Spare output, tied low in the base
  set spare [[$::block findBTerm status_spare] getNet]
  set tie [$spare getFirstOutput]
  if {$tie ne "NULL"} {
    if {![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      error "late change: status_spare is driven by [[$tie getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  patch_cell BUFx2_ASAP7_75t_R eco_spare [list A $state Y $spare]

  # Clock leaf and scan chain
  set x 0
  set y 0
  foreach carry $carries {
    lassign [dict get $carry anchor] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  set neighbour [nearest_free_flop [expr {$x / 4}] [expr {$y / 4}]]
  set scan_in [$neighbour findITerm SI]
  set chain [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $state_inverted
  set flop [patch_cell SDFHx1_ASAP7_75t_L status_spare_reg [list \
    D $data CLK [[$neighbour findITerm CLK] getNet] SE [[$neighbour findITerm SE] getNet] SI $chain \
    QN $state_inverted]]
  puts "Late change: meter flop on [[[$neighbour findITerm CLK] getNet] getName], ahead of [$neighbour getName] in its chain"
  return $flop
}
