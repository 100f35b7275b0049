# Setup slack of the sketch loop at the slow corner, from a routed slice and its extracted parasitics
# openroad -exit scripts/sketch_loop.tcl with ORFS_VARS, SLICE_DB, SLICE_SPEF and LOOP_ALLOWANCE (ps)

source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
set ::clock_tree_built 1
read_sdc constraints/dispatcher_slice.func.sdc
read_spef $::env(SLICE_SPEF)

# The loop ends at the S4 word registers, from the S3 select, word and length registers and itself
set ends [get_pins -hierarchical u_sketch.g_row*.u_row.s4_word*_reg/D]
if {[llength $ends] != 256} {
  puts "SKETCH_LOOP FAIL slack=n/a reason=\"[llength $ends] loop registers found, 256 expected\""
  exit 1
}
report_checks -path_delay max -to $ends -digits 1
set worst inf
foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 256 -endpoint_path_count 1] {
  set worst [expr {min($worst, [sta::format_time [$path slack] 3])}]
}
set allowance $::env(LOOP_ALLOWANCE)
set status [expr {$worst >= $allowance ? "PASS" : "FAIL"}]
puts [format "SKETCH_LOOP %s slack=%.1f allowance=%s" $status $worst $allowance]
exit [expr {$status eq "PASS" ? 0 : 1}]
