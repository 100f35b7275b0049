# Delay cells for the hold misses left on the routed database, sourced by the patch stage

# Endpoints under PATCH_HOLD_TARGET (ps) at the fast corner get BUFx2 delay cells in front of the
# endpoint pin, one for every 10 ps short, where setup at the slow corner keeps 20 ps a cell. The swap
# stage has already slowed what a flavour swap can slow.
set target $::env(PATCH_HOLD_TARGET)
set step 10.0
set delay_cells 0
set skipped 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target] {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    incr skipped
    continue
  }
  set hold [sta::format_time [$path_end slack] 3]
  set count [expr {int(ceil(($target - $hold) / $step))}]
  set setup [sta::format_time [get_property $pin slack_max] 3]
  if {$setup < 20.0 * $count} {
    puts "Hold patch: $name left, hold $hold ps, setup $setup ps"
    incr skipped
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name hold_patch_$delay_cells -net_name hold_patch_${delay_cells}_net
    incr delay_cells
  }
}
puts "Hold patch: $delay_cells delay cells, $skipped endpoints left"
