source flow/scc/setup.tcl

# One corner is loaded per session, as for the slice's views: with several loaded, the fast view takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create slow SS fast FF typical TT]

read_physical_libraries
read_lef $slice_lef
define_corners $corner
foreach lib [cell_libs [dict get $corner_libs $corner]] { read_liberty -corner $corner $lib }
foreach lib [macro_libs] { read_liberty -corner $corner $lib }
read_liberty -corner $corner [file join $slice_views scc_slice_$corner.lib]
read_db [file join $build_dir final.odb]

# The port driving cells are left out of the view's constraints, because the model would count the
# driver into every arc and the chip adds its own.
set channel [open flow/scc/common.sdc]
set common [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
close $channel
set channel [open $sdc_func]
set constraints [string map [list {source [file join [file dirname [info script]] common.sdc]} [join $common "\n"]] [read $channel]]
close $channel
if {[string first set_driving_cell $constraints] >= 0 || [string first common.sdc $constraints] >= 0} {
  fail "the view's constraints still hold the driving cells or the common file"
}
file mkdir [file join $build_dir views]
set view_sdc [file join $build_dir views scc_$corner.sdc]
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

# read and timed once ahead of the checked read, as in the layout stages, for the slices' test pins
read_sdc $view_sdc
worst_slack -max
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner [file join $build_dir final.spef]

write_timing_model -corner $corner -library_name scc_$corner [file join $build_dir views scc_$corner.lib]
# supply pins
# The grid leaves each supply pin as the ends of the M9 straps at the die edge. The chip's bumps land on
# the straps, so the abstract takes every M9 strap whole as its net's pin.
proc add_strap_pins {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { fail "supply net $net_name has no pin" }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} { fail "supply net $net_name has no $layer_name strap" }
  puts "views: $count $layer_name straps as pins of $net_name"
}

if {$corner eq "slow"} {
  foreach net_name {VDD VSS} { add_strap_pins $net_name M9 }
  write_abstract_lef -bloat_occupied_layers [file join $build_dir views scc.lef]
}
