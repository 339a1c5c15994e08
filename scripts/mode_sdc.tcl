source flow/$::env(HANDOFF_DESIGN)/setup.tcl

load_stage final
if {[llength [info procs read_slice_views]]} {
  read_slice_views
}

# The mode's constraints call the sign-off helper, which reads the built clock tree. The written file
# holds the helper's results, so that it can be read without the helper.
set ::clock_tree_built 1
read_sdc [file join flow $design $::env(HANDOFF_MODE).sdc]
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
