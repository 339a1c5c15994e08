source flow/scc_slice/setup.tcl

load_stage place
read_constraints $sdc_func
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# sram clock pins
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# Their clock pins are taken off the net here and hung on a branch of their own once it stands.
set sram_clock_pins {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm $macro_clock_pin]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# sram clock pins on a branch of their own
# The macro clock buffers hang on one buffer at the clk port, not on a net of the register tree. Hung on
# the second level of that tree, their nine long wires loaded the net that feeds every register and
# put about 35 ps on the registers' insertion delay, which the top then matched. The branch still
# reaches the macros about 100 ps ahead of the registers, which saves hold buffers on the macro inputs
# and gives the read paths, the tight ones, more time.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
    if {$leaf} { lappend leaf_arrivals $arrival }
  }
  set nets $next
}
if {![llength $leaf_arrivals]} { fail "the clock tree has no register leaves" }
set register_arrival [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]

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

set port_net [[[block] findBTerm clk] getNet]
lassign [[[block] findInst clkbuf_0_clk] getLocation] root_x root_y
set branch [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_root]
set branch_net [odb::dbNet_create [block] clk_sram_root]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $port_net
[$branch findITerm Y] connect $branch_net
$branch setLocation $root_x [expr {$root_y + 2 * int($row_height * [[block] getDbUnitsPerMicron])}]
$branch setPlacementStatus PLACED

set hang_text [list [format "register leaves at %.1f ps before the macro branch" $register_arrival]]
set index 0
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_$index"]
  set buffer_net [odb::dbNet_create [block] "clk_sram_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {[strap_beside $pin_x] - [[$buffer getMaster] getWidth] / 2}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach way {0 1} {
    if {[string match "g_way*${way}*" [$inst getName]]} { [[block] findGroup "way${way}_logic"] addInst $buffer }
  }
  lappend hang_text [format "%-36s buffer at %.1f %.1f um" [$inst getName] [microns [expr {[strap_beside $pin_x]}]] [microns $pin_y]]
  incr index
}
global_connect
detailed_placement
write_report sram_clocks.rpt [join $hang_text "\n"]

source flow/scan/reorder.tcl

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
