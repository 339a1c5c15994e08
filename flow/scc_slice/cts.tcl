source flow/scc_slice/setup.tcl

load_stage place
read_constraints $sdc_func
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# sram clock pins
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# Their clock pins are taken off the net here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm $macro_clock_pin]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# sram clock pins on the register tree
# Each macro gets a buffer at its clock pin, driven from the nearest net ahead of the clock gates that
# leads the registers by the set margin, each further ps of lead counted as one um. The early macro
# clock saves hold buffers on the macro inputs and gives the read paths, the tight ones, more time.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_nets {}
set leaf_arrivals {}
set nets [list [[[block] findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set leaf 1
      } elseif {[is_logic_cell $master]} {
        lappend next [[[$load getInst] getFirstOutput] getNet]
      }
    }
    if {$driver eq "NULL"} continue
    set arrival [get_property [get_pins [$driver getName /]] arrival_max_rise]
    lappend tree_nets [list $net $driver $arrival]
    if {$leaf} { lappend leaf_arrivals $arrival }
  }
  set nets $next
}
if {![llength $leaf_arrivals]} { fail "the clock tree has no register leaves" }
set register_arrival [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
set latest [expr {$register_arrival - $sram_clock_lead}]

# Each macro clock buffer draws about 23 uW and sits at the row ends beside the macros, where the thin
# M1 and M2 rails reach the next strap only after several um. It is put under the nearest strap pair
# whose vias reach the rails, which is where the drop is least.
proc strap_beside {x} {
  set blocked {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $::macro_keepout}] [expr {[microns [$box xMax]] + $::macro_keepout}]]
  }
  set core [[block] getCoreArea]
  set pair_center [expr {($::strap_width + $::strap_spacing) / 2}]
  set best {}
  for {set strap [expr {[microns [$core xMin]] + $::strap_offset}]} {$strap < [microns [$core xMax]]} {set strap [expr {$strap + $::strap_pitch}]} {
    set center [expr {$strap + $pair_center}]
    set free 1
    foreach span $blocked {
      lassign $span left right
      if {$center > $left - 0.5 && $center < $right + 0.5} { set free 0; break }
    }
    if {$free && ($best eq "" || abs($center - [microns $x]) < abs($best - [microns $x]))} { set best $center }
  }
  if {$best eq ""} { fail "no strap outside the macros" }
  return [expr {int($best * [[block] getDbUnitsPerMicron])}]
}

set hang_text [list [format "register leaves at %.1f ps, macro buffers hung on nets up to %.1f ps" $register_arrival $latest]]
set index 0
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set cost inf
  foreach entry $tree_nets {
    lassign $entry net driver arrival
    if {$arrival > $latest} continue
    lassign [[$driver getInst] getLocation] x y
    set gap [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set entry_cost [expr {$gap + $latest - $arrival}]
    if {$entry_cost < $cost} { set nearest $entry; set cost $entry_cost; set distance $gap }
  }
  lassign $nearest net driver arrival
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_$index"]
  set buffer_net [odb::dbNet_create [block] "clk_sram_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {[strap_beside $pin_x] - [[$buffer getMaster] getWidth] / 2}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach way {0 1} {
    if {[string match "g_way*${way}*" [$inst getName]]} { [[block] findGroup "way${way}_logic"] addInst $buffer }
  }
  lappend hang_text [format "%-36s from %-24s %6.1f ps %6.1f um" [$inst getName] [[$driver getInst] getName] $arrival $distance]
  incr index
}
global_connect
detailed_placement
write_report sram_clocks.rpt [join $hang_text "\n"]

# timing repair
repair_after_tree

# checks
check_macros
check_supplies

# reports
estimate_parasitics -placement
write_report cts_utilization.rpt [report_utilization]
report_clock_skew > [report_file cts_skew.rpt]
report_stage_paths cts
write_report cts_timing.rpt [join [timing_lines] "\n"]

save_stage cts
