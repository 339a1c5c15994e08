source flow/scc_slice/setup.tcl

# One corner is loaded per session. With several loaded, the fast view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create slow SS fast FF typical TT]

read_physical_libraries
define_corners $corner
foreach lib [cell_libs [dict get $corner_libs $corner]] { read_liberty -corner $corner $lib }
foreach lib [macro_libs] { read_liberty -corner $corner $lib }
read_db [file join $build_dir final.odb]

# The port driving cells are left out of the view's constraints, because the model would count the
# driver into every arc and the top adds its own.
set channel [open flow/scc_slice/interface.sdc]
set interface [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
close $channel
set channel [open $sdc_func]
set constraints [string map [list {source flow/scc_slice/interface.sdc} [join $interface "\n"]] [read $channel]]
close $channel
set view_sdc [file join $build_dir views scc_slice_$corner.sdc]
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner [file join $build_dir final.spef]

write_timing_model -corner $corner -library_name scc_slice_$corner [file join $build_dir views scc_slice_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir views scc_slice.lef]
}
