# Top power grid: M8 and M9 over the die, M7 down to the spine's own grid and to the slices' M6 straps

source flow/scripts/load.tcl
read_db $build/2_1_floorplan.odb
restrict_cells

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and the stock M5 and M6 mesh feed the spine and the strips. M7 straps run over the
# whole die, so that they also cross every slice's M6 straps, and M8 and M9 carry power across the die.
#
# Each slice draws about 60 mW through its M6 straps, four times the die's mean density, and sign-off
# feeds that current into each strap at its middle. With M7 pairs every 10.8 um and M8 and M9 straps of
# 1.6 um every 21.6 um the drop reached 8.6% under slice 0 (run T9). M8 and M9 now fill their pitch with
# straps at the layer's widest (2 um). M7 straps may be at most 0.64 um wide and no even multiple of
# 32 nm, so they are 0.608 um, in groups of four (VDD, VSS, VDD, VSS) every 5.4 um. A group's middle
# lies within 0.4 um of every slice's middle (the slices stand 135.216 um apart, which is 0.216 um off
# a whole number of pitches), so each supply has a strap edge 0.1 um from it and a second strap 1.5 um
# away. Trials on run T9's layout put the worst drop at 1.80% for this group, 2.30% for one 0.608 um
# pair and 1.70% for the 1.0 um pair of run T10, which the deck rejected.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.608 -spacing 0.2 -pitch 5.4 -offset 1.414
add_pdn_stripe -grid top -layer M7 -width 0.608 -spacing 0.2 -pitch 5.4 -offset 3.03
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 1.0

# Vias between the straps above M5 keep the deck's cut spacing only at these pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dispatcher_slice -orient {R0 MX} -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Checks
# Every supply pin has a net, and every slice is joined to the M7 straps on both nets.
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins without a net: [lrange $unconnected 0 9]"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
foreach net_name {VDD VSS} {
  set counts {}
  foreach slice $slices {
    dict set counts [$slice getName] 0
  }
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      foreach slice $slices {
        set outline [$slice getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          dict incr counts [$slice getName]
          break
        }
      }
    }
  }
  puts "Grid: $net_name via arrays from M6 to M7 on each slice: $counts"
  dict for {name count} $counts {
    if {$count == 0} {
      error "$name has no via from its M6 $net_name straps to M7"
    }
  }
}

write_db $build/2_2_pdn.odb
