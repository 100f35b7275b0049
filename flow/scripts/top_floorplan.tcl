# Top floorplan: die from the slice outline, two facing rows of slices, port strips and pins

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

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Slice outline and placement grid
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices [$block findInst u_slice$index]
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Die
# Four slices across with three channels and a side strip at each end. The height follows from the 1.6:1
# outline, and the spine takes whatever height the two rows and the port strips leave.
set channel [dbu 12]
set side_strip [dbu 12]
set port_strip [dbu 10]
set aspect 1.6
set core_x0 [expr {20 * $site_width}]
set core_y0 [expr {4 * $row_height}]

set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $side_strip}]
set die_width [expr {int(ceil(double($die_width) / $site_width)) * $site_width}]
set die_height [expr {round($die_width / $aspect / $row_height) * $row_height}]

initialize_floorplan \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_x0] [microns $core_y0] \
    [microns [expr {$die_width - $core_x0}]] [microns [expr {$die_height - $core_y0}]]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Slice rows
# Column c holds slice 2c in the south row and slice 2c+1 in the north row, so the packet-buffer ports
# run 0 to 7 from west to east along the south edge, and the M7 over each south-row slice carries the
# nets of exactly one north-row port. The north row is R0 and the south row MX, so that every pin edge
# faces the spine.
proc on_grid {value origin pitch} {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

# A column must sit on the site grid and also put the slice's pins on the top's tracks of their layer.
# Mirroring about the x axis keeps x, so one position serves both rows. Each column takes the nearest
# such position to the west, so that no channel grows past 12 um.
set pin_shapes {}
foreach term [$slice_master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach mpin [$term getMPins] {
    lappend pin_shapes {*}[$mpin getGeometry]
  }
}
set pin_layer [[lindex $pin_shapes 0] getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_x [expr {([[lindex $pin_shapes 0] xMin] + [[lindex $pin_shapes 0] xMax]) / 2}]
foreach shape $pin_shapes {
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {[$shape getTechLayer] ne $pin_layer || ($x - $pin_x) % $track_step} {
    error "dispatcher_slice pins are not on one track grid of [$pin_layer getName]"
  }
}

proc on_track {value} {
  global core_x0 site_width pin_x track_origin track_step
  set x [expr {$core_x0 + (($value - $core_x0) / $site_width) * $site_width}]
  for {set step 0} {$step < $track_step} {incr step} {
    if {($x + $pin_x - $track_origin) % $track_step == 0} {
      return $x
    }
    incr x -$site_width
  }
  error "no column position puts the slice pins on track"
}

set south_y [on_grid $port_strip $core_y0 $row_height]

# The global router's tiles are 0.57 um square from the die origin, and the slice's abstract blocks M1 to
# M6 over its whole outline up to the pins. A tile that holds the pins' centres but lies wholly inside
# the slice has no capacity, which left 79 of overflow along the south row's pin edge in run T4. The
# south row moves up by whole rows until its pin edge lies 0.15 to 0.45 um above a tile boundary, so
# that the pins' tile reaches out into the spine, as the north row's does.
set tile [dbu 0.57]
while {($south_y + $slice_height) % $tile < [dbu 0.15] || ($south_y + $slice_height) % $tile > [dbu 0.45]} {
  incr south_y $row_height
}
set north_y [expr {$core_y0 + int(($die_height - $port_strip - $slice_height - $core_y0) / $row_height) * $row_height}]
set column_x [list [on_track $side_strip]]
for {set column 1} {$column < 4} {incr column} {
  lappend column_x [on_track [expr {[lindex $column_x end] + $slice_width + $channel}]]
}

for {set column 0} {$column < 4} {incr column} {
  set x [microns [lindex $column_x $column]]
  place_macro -macro_name u_slice[expr {2 * $column}] -location [list $x [microns $south_y]] -orientation MX -exact
  place_macro -macro_name u_slice[expr {2 * $column + 1}] -location [list $x [microns $north_y]] -orientation R0 -exact
}
foreach slice $slices {
  $slice setPlacementStatus FIRM
}

set spine_y0 [expr {$south_y + $slice_height}]
set spine_y1 $north_y
set spine_height [expr {$spine_y1 - $spine_y0}]

# Routing blockages
# The slices route M1 to M6, so the top crosses them on M7 only. Each slice is blocked on M1 to M6 except
# for the band along its pin edge, which the top needs to reach the pins.
set pin_depth 0
foreach shape $pin_shapes {
  set pin_depth [expr {max($pin_depth, [$shape yMax])}]
}
if {$pin_depth > $slice_height / 4} {
  error "dispatcher_slice has signal pins away from its south edge"
}
set pin_band [expr {$pin_depth + [dbu 0.5]}]

foreach slice $slices {
  set box [$slice getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$slice getOrient] eq "MX"} {
    set y0 [$box yMin]
    set y1 [expr {[$box yMax] - $pin_band}]
  } else {
    set y0 [expr {[$box yMin] + $pin_band}]
    set y1 [$box yMax]
  }
  for {set level 1} {$level <= 6} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] $x0 $y0 $x1 $y1
  }
}

# Pins
# Each group is spread evenly over its span of one edge, in the order given, on the platform's pin layers.
# Every pin is put on a track of its layer and reaches 0.5 um into the die.
proc nearest_track {layer_name axis coordinate} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

proc place_port_row {ports edge first last} {
  global die_height
  set depth [dbu 0.5]
  set step [expr {double($last - $first) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$first + ($index + 0.5) * $step}]
    switch $edge {
      south {
        set x [nearest_track $::env(IO_PLACER_V) x $along]
        set location [list [microns $x] [microns [expr {$depth / 2}]]]
      }
      north {
        set x [nearest_track $::env(IO_PLACER_V) x $along]
        set location [list [microns $x] [microns [expr {$die_height - $depth / 2}]]]
      }
      west {
        set y [nearest_track $::env(IO_PLACER_H) y $along]
        set location [list [microns [expr {$depth / 2}]] [microns $y]]
      }
    }
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location $location -pin_size {0.5 0.024}
    } else {
      place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location $location -pin_size {0.024 0.5}
    }
    incr index
  }
}

proc bits {name first count} {
  set names {}
  for {set bit [expr {$first + $count - 1}]} {$bit >= $first} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Packet-buffer ports on the south edge, port p under slice p
for {set column 0} {$column < 4} {incr column} {
  set x0 [lindex $column_x $column]
  set half [expr {$slice_width / 2}]
  foreach port [list [expr {2 * $column}] [expr {2 * $column + 1}]] offset [list 0 $half] {
    set ports [concat [bits pb_in_valid $port 1] [bits pb_in_desc [expr {64 * $port}] 64] [bits pb_in_ready $port 1] \
      [bits pb_out_valid $port 1] [bits pb_out_desc [expr {64 * $port}] 64] [bits pb_out_verdict [expr {4 * $port}] 4] \
      [bits pb_out_ready $port 1]]
    place_port_row $ports south [expr {$x0 + $offset}] [expr {$x0 + $offset + $half}]
  }
}

# Engine ports on the north edge, engines 4c to 4c+3 over column c
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  for {set engine [expr {4 * $column}]} {$engine < 4 * $column + 4} {incr engine} {
    lappend ports {*}[bits eng_disp_valid $engine 1] {*}[bits eng_disp_data [expr {64 * $engine}] 64] \
      {*}[bits eng_disp_credit $engine 1] {*}[bits eng_ret_valid $engine 1] \
      {*}[bits eng_ret_data [expr {32 * $engine}] 32] {*}[bits eng_ret_ready $engine 1]
  }
  set x0 [lindex $column_x $column]
  place_port_row $ports north $x0 [expr {$x0 + $slice_width}]
}

# Clock, resets, APB and test ports on the west edge, from the southwest corner up to the top of the south row
set ports [concat clk rst_n pclk presetn test_mode scan_en apb_psel apb_penable apb_pwrite \
  [bits apb_paddr 0 12] [bits apb_pwdata 0 32] [bits apb_prdata 0 32] apb_pready apb_pslverr \
  [lreverse [bits scan_in 0 37]] [lreverse [bits scan_out 0 37]]]
place_port_row $ports west $core_y0 [expr {$south_y + $slice_height}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Rows, taps and end caps
# Half a channel of halo on either side of a slice removes the rows from the channels, so they stay plain.
# Above and below, 2 um keeps cells off the slice edge and its pins.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [microns [expr {$channel / 2}]] \
  -halo_width_y 2

# Channels
# The channels between slices have no rows but lie inside the core, so the global placer would still put
# cells there. A hard blockage over each keeps them plain.
foreach row_y [list $south_y $north_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[lindex $column_x $column] + $slice_width}]
    set x1 [lindex $column_x [expr {$column + 1}]]
    create_blockage -region [lmap value [list $x0 $row_y $x1 [expr {$row_y + $slice_height}]] {microns $value}]
  }
}

# Netlist clean-up
# Synthesis buffers are removed so that placement sees the logic, and each tie output gets its own cell
# beside its load.
remove_buffers
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]

# Report
# The crossbars need about 30 um of spine on the level layers M4 and M6 (1,080 nets), so the spine is
# given in microns and in tracks on those two layers.
set spine_tracks 0
foreach layer_name {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  foreach y [$grid getGridY] {
    if {$y > $spine_y0 && $y < $spine_y1} {
      incr spine_tracks
    }
  }
}
puts "Floorplan: die [microns $die_width] x [microns $die_height] um, slice [microns $slice_width] x [microns $slice_height] um"
puts "Floorplan: south row at y [microns $south_y], north row at y [microns $north_y],\
  columns at x [lmap x $column_x {microns $x}]"
puts "Floorplan: spine [microns $spine_height] um high against about 30 um for the crossbars,\
  $spine_tracks tracks on M4 and M6 against 1080 crossbar nets"
puts "Floorplan: pin band [microns $pin_band] um, [llength [$block getBTerms]] pins"
report_design_area

write_db $build/2_1_floorplan.odb
