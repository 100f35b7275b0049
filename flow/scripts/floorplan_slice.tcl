# Slice floorplan: outline, macro row, pins on the spine edge, taps and keep-outs

source flow/scripts/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
restrict_cells
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Cell area
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Macro pairs
# West to east: sketch rows 0 and 1, sketch rows 2 and 3, reorder banks 0 and 1, each pair around its
# own channel. A sketch channel holds the read, forward, add and write registers of its two rows. The
# reorder channel holds little beyond the bank data registers, so it gets the narrowest width whose
# rows (19 um less a 2 um keep-out at each macro) still receive taps.
set pairs {
  {{^u_sketch\.g_row\[0\]\.} {^u_sketch\.g_row\[1\]\.} 26.0}
  {{^u_sketch\.g_row\[2\]\.} {^u_sketch\.g_row\[3\]\.} 26.0}
  {{^u_reorder\.g_bank\[0\]\.} {^u_reorder\.g_bank\[1\]\.} 19.0}
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [snap [ord::dbu_to_microns [$macro_master getWidth]] $site_width]
set macro_height [snap [ord::dbu_to_microns [$macro_master getHeight]] $row_height]

# Outline
# The width is the macro row, with the backs of neighbouring pairs touching. The height then gives 52%
# utilisation of cells and macros, moved to the nearest height, at most four rows off, at which the macro
# row sits at the core's north edge with the macros' M4 pins (0.060 um + n x 0.144 um above their lower
# edge) on the M4 tracks (0.012 um + n x 0.048 um).
set utilisation 0.52
set core_width 0.0
foreach pair $pairs {
  set core_width [expr {$core_width + [snap [expr {2 * $macro_width + [lindex $pair 2]}] $site_width]}]
}
set core_height [snap [expr {($cell_area + $macro_area) / $utilisation / $core_width}] $row_height]
set margin [expr {4 * $row_height}]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set m4_pitch [expr {round(0.048 * $dbu_per_micron)}]
proc pins_on_tracks {height} {
  upvar margin margin macro_height macro_height dbu_per_micron dbu m4_pitch pitch
  return [expr {round(($margin + $height - $macro_height + 0.060 - 0.012) * $dbu) % $pitch == 0}]
}
for {set rows 0} {$rows <= 4} {incr rows} {
  if {[pins_on_tracks [expr {$core_height + $rows * $row_height}]]} {
    set core_height [expr {$core_height + $rows * $row_height}]
    break
  }
  if {[pins_on_tracks [expr {$core_height - $rows * $row_height}]]} {
    set core_height [expr {$core_height - $rows * $row_height}]
    break
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, (%.0f + %.0f) / %.2f = %.0f um2 of core" \
  $cell_area $macro_area $cell_area $macro_area $utilisation [expr {($cell_area + $macro_area) / $utilisation}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Macro row
# A macro's pins are on its west edge, so the west macro of a pair is mirrored (MY) and both face the
# channel. Read data pins sit low on the macro, next to the logic below the row.

# Database names escape the brackets of generate blocks, so patterns are matched without the escapes.
proc find_macro {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set macro_y [expr {$margin + $core_height - $macro_height}]
set pair_x $margin
set channels {}
foreach pair $pairs {
  lassign $pair west_pattern east_pattern channel
  set pair_width [snap [expr {2 * $macro_width + $channel}] $site_width]
  set east_x [expr {$pair_x + $pair_width - $macro_width}]
  place_macro -macro_name [[find_macro $macros $west_pattern] getName] -location [list $pair_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[find_macro $macros $east_pattern] getName] -location [list $east_x $macro_y] -orientation R0 -exact
  lappend channels [list [expr {$pair_x + $macro_width}] $east_x]
  set pair_x [expr {$pair_x + $pair_width}]
}

# Rows and taps
# A 2 um keep-out around each macro takes its rows away. Channel rows are then 22 and 15 um long, above
# the 14 um below which tapcell leaves a row without taps, and the touching backs of two pairs leave no
# row at all.
set halo 2.0
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Room for the saturating adders
# Each sketch row keeps a half-filled 3 x 8 um patch in its half of the channel, at the foot of the
# macros next to the read data pins, where the placer puts the adder and its S4 registers. About 140
# gates a slice can then be added later without moving cells that are timed.
set patch_width 3.0
set patch_height 8.0
set patch_y [expr {$macro_y - 2.0}]
foreach channel [lrange $channels 0 1] {
  lassign $channel channel_west channel_east
  set half [expr {($channel_east - $channel_west - 2 * $halo) / 2}]
  foreach side {0 1} {
    set patch_x [expr {$channel_west + $halo + $side * $half + ($half - $patch_width) / 2}]
    create_blockage -region [list $patch_x $patch_y [expr {$patch_x + $patch_width}] [expr {$patch_y + $patch_height}]] \
      -max_density 50
  }
}

# Pins
# Every signal pin is on the south edge, which faces the top's spine, on M5. Groups run west to east in the
# order of the descriptor's path through the slice: ingress under the first sketch pair, egress under the
# reorder banks, and the clock near the middle. Pins are four M5 tracks apart inside a group, which puts
# 500 pins in 96 um. The 397 ports take 76 um, and the groups are spread over the whole edge.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set groups [list \
  [ports_in_order {pb_in_valid pb_in_desc[*] pb_in_ready}] \
  [ports_in_order {disp_valid disp_engine[*] disp_data[*] disp_ready disp_cancel disp_cancel_index[*] disp_grant disp_drop}] \
  [ports_in_order {promo_token promo_set[*] promo_valid promo_engines[*] promo_count[*]}] \
  [ports_in_order {scan_in[*] scan_en test_mode clk rst_n cold_rst_n slice_id[*] scan_out[*]}] \
  [ports_in_order {cfg_* status_*}] \
  [ports_in_order {ret_valid ret_data[*]}] \
  [ports_in_order {pb_out_valid pb_out_desc[*] pb_out_verdict[*] pb_out_ready}] \
]

set placed {}
foreach group $groups {
  lappend placed {*}$group
}
set unplaced {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    lappend unplaced [get_full_name $port]
  }
}
if {[llength $unplaced] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "pin groups must name every port once; left out: $unplaced"
}

set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {4 * $track_pitch}]
set pin_count [llength $placed]
set edge_margin [snap 4.0 $track_pitch]
set gap [expr {($die_width - 2 * $edge_margin - $pin_count * $pin_pitch) / ([llength $groups] - 1)}]
set gap [expr {floor($gap / $track_pitch) * $track_pitch}]
puts [format "Pins: %d on the south edge, %.3f um apart, %.3f um between groups" $pin_count $pin_pitch $gap]

set pin_length 0.192
set x [expr {$edge_margin + $track_offset}]
foreach group $groups {
  foreach name $group {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length] -placed_status
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $gap}]
}

# Netlist clean-up
# Synthesis buffers are removed so that placement sees the logic, and each tie output gets its own cell
# beside its load. Every write mask pin of the macros is tied high.
remove_buffers
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]

report_design_area
write_db $build/2_1_floorplan.odb
