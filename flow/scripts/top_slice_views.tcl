# Views of the slice for the top: abstract LEF and the Liberty of one corner

# One corner a session, because with several loaded every view gets the slow clock-to-output.
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set corner_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $::env(SLICE_DB)

# Constraints
# The slice's SDC leaves the clock's driving cell out when WRITE_VIEWS is set, because
# write_timing_model would add its delay to every arc and the top counts its own driver.
set ::env(WRITE_VIEWS) 1
set ::clock_tree_built [expr {$::env(SLICE_SPEF) ne ""}]
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
if {$::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $views
set view $views/dispatcher_slice.$corner.lib
write_timing_model -library_name dispatcher_slice_$corner -cell_name dispatcher_slice $view

# Input slew limit
# write_timing_model gives the slice's inputs no slew limit, so the top's repair left a 1.19 ns ramp on
# a slice input at the end of a 300 um wire (run T10, pb_in_desc[97] into slice 1, 395 ps of wire).
# Every input gets the 320 ps limit of the cells behind it.
set file [open $view]
set text [read $file]
close $file
set limited [regsub -all {direction : input;} $text "direction : input;\n      max_transition : 320.0;"]
set file [open $view w]
puts -nonewline $file $limited
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dispatcher_slice.lef
}
