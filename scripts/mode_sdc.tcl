source flow/$::env(HANDOFF_DESIGN)/setup.tcl

load_stage final
if {[llength [info procs read_slice_views]]} {
  read_slice_views
}

# The mode's constraints compute their port delays from the built clock tree (at_mean_arrival). The
# written file holds the computed values, so that it can be read without that procedure.
set ::clock_tree_built 1
read_sdc [file join flow $design $::env(HANDOFF_MODE).sdc]
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
