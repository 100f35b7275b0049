# Late change on the routed top: bit 24 of SLICE_STATE returns the addressed slice's status_spare

# In the base the read data register takes 0 in bit 24 for SLICE_STATE, so an OR at its data input adds
# the spare bit of the slice that the command address names. Every input comes from a register of the
# register file or from a slice pin: the address word bits 5 to 3 select the slice and bits 1 and 0 the
# word, and the OR is live only in the read step (step5_q) of a slice read (slice_read_q).
source eco/patch_slice_procs.tcl

proc inverted_q {name} {
  return [net_of $name QN]
}

# Address bits, both polarities
foreach bit {3 4 5} {
  set address_low($bit) [inverted_q "u_core_regs.cmd_addr_q\\\[$bit\\\]_reg"]
  set address_high($bit) [gate INVx1_ASAP7_75t_R address$bit [list A $address_low($bit)]]
}

# Spare bits, one buffer at each slice pin
# The patch stage puts a new cell at the middle of its neighbours, which for this buffer are the slice
# pin and the mux gate in the spine. Run E3 left slice 7's buffer halfway, with 440.6 ps of slew on both
# long wires, so each buffer is fixed at its pin here, and an x8 drives the run to the spine.
proc place_at {name x y} {
  set cell [$::block findInst eco_$name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set register [[$block findInst "access_rdata\\\[24\\\]_reg"] getLocation]
set spares {}
for {set slice 0} {$slice < 8} {incr slice} {
  set iterm [[$block findInst u_slice$slice] findITerm status_spare]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [patch_net spare_pin$slice]
    $iterm connect $net
  }
  set spare [gate BUFx8_ASAP7_75t_R spare$slice [list A $net]]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  place_at spare$slice $pin_x $pin_y

  # A run of more than 250 um to the read data register gets a second x8 halfway. With one x8 at the
  # pin, slices 6 and 7 reached their mux gate over 340 um of wire with 464.5 ps of slew (run E3b).
  lassign $register register_x register_y
  set run [expr {abs($pin_x - $register_x) + abs($pin_y - $register_y)}]
  if {$run > 250000} {
    set spare [gate BUFx8_ASAP7_75t_R spare_relay$slice [list A $spare]]
    place_at spare_relay$slice [expr {($pin_x + $register_x) / 2}] [expr {($pin_y + $register_y) / 2}]
  }
  lappend spares $spare
}

# Spare clear inputs, one buffer at each slice pin
# In the base the slice leaves status_spare_clear unread, so its view has no pin load and the top's
# repair sized the drivers for the wire alone. The late change makes it a 13.3 fF input, and run E7
# then read 341 ps of slew at slice 3's pin, over the 320 ps limit, at the end of 92 um from an INVx2.
for {set slice 0} {$slice < 8} {incr slice} {
  set iterm [[$block findInst u_slice$slice] findITerm status_spare_clear]
  set net [$iterm getNet]
  $iterm disconnect
  set clear [gate BUFx4f_ASAP7_75t_R clear$slice [list A $net]]
  $iterm connect $clear
  set pin [$iterm getBBox]
  place_at clear$slice [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

# Slice select, three levels of AND-OR pairs
set level $spares
foreach bit {3 4 5} {
  set next {}
  foreach {even odd} $level {
    lappend next [gate AO22x1_ASAP7_75t_R select${bit}_[llength $next] \
      [list A1 $even A2 $address_low($bit) B1 $odd B2 $address_high($bit)]]
  }
  set level $next
}
set selected [lindex $level 0]

# State word of a slice read, in the read step
set read_step [gate OR2x2_ASAP7_75t_R read_step \
  [list A [inverted_q u_core_regs.step5_q_reg] B [inverted_q u_core_regs.slice_read_q_reg]]]
set state_word [gate OR2x2_ASAP7_75t_R state_word \
  [list A [inverted_q "u_core_regs.cmd_addr_q\\\[0\\\]_reg"] B [inverted_q "u_core_regs.cmd_addr_q\\\[1\\\]_reg"]]]
set read_state [gate NOR2x1_ASAP7_75t_R read_state [list A $read_step B $state_word]]
set spare_bit [gate AND2x2_ASAP7_75t_R spare_bit [list A $read_state B $selected]]

# Into the read data register
set data_pin [[$block findInst "access_rdata\\\[24\\\]_reg"] findITerm D]
set data [$data_pin getNet]
set patched [patch_net read_data24]
$data_pin disconnect
$data_pin connect $patched
patch_cell OR2x2_ASAP7_75t_R eco_read_data24 [list A $data B $spare_bit Y $patched]
puts "Late change: spare bits of 8 slices into access_rdata\[24\]"
