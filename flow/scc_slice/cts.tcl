source flow/scc_slice/setup.tcl

load_stage place
read_constraints $sdc_func
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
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

# channels between the macro columns, as {west east} in um
proc macro_channels {} {
  set spans [lsort -real -index 0 [lmap inst [macro_instances] {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box xMax]]
  }]]
  set channels {}
  lassign [lindex $spans 0] west east
  foreach span [lrange $spans 1 end] {
    lassign $span next_west next_east
    if {$next_west > $east + 1.0} { lappend channels [list $east $next_west] }
    set east [expr {max($east, $next_east)}]
  }
  return $channels
}

# clock buffer on a new net of its own, joined to the fence that it stands in
proc branch_buffer {name master input_net x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] [string map {clkbuf_ clk_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  foreach group [[block] getGroups] {
    if {[$group getRegion] ne "NULL" && [inside_group $buffer $group]} { $group addInst $buffer }
  }
  return $net
}

set dbu [[block] getDbUnitsPerMicron]
set port_net [[[block] findBTerm clk] getNet]
lassign [[[block] findInst clkbuf_0_clk] getLocation] root_x root_y
set branch_net [branch_buffer clkbuf_sram_root $sram_clock_buffer $port_net $root_x [expr {$root_y + 2 * int($row_height * $dbu)}]]

# macro clock pins by the channel that they face
set channels [macro_channels]
set channel_pins [dict create]
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set facing ""
  foreach channel $channels {
    lassign $channel west east
    if {[microns $pin_x] > $west - 0.5 && [microns $pin_x] < $east + 0.5} { set facing $channel; break }
  }
  if {$facing eq ""} { fail "[[$iterm getInst] getName] faces no channel" }
  dict lappend channel_pins $facing $iterm
}

# sram branch
# A trunk of repeaters runs east along the strip under the macro row to the last channel, carrying
# nothing but the next repeater and the tap buffers at the channel mouths. Each tap feeds a riser to a
# buffer amid the pins that face its channel, and that buffer feeds the macro buffers. A single net
# from the port to the nine macro buffers, as before, left the repair to split 300 um of wire and put
# the template macros 60 ps behind the way macros, where their write data took most of the hold
# buffers.
set row_bottom [tcl::mathfunc::min {*}[lmap inst [macro_instances] { [$inst getBBox] yMin }]]
set mouth_y [expr {$row_bottom - int($sram_mouth_depth * $dbu)}]
set channel_list [lsort -real -index 0 [dict keys $channel_pins]]
set centers [lmap channel $channel_list { expr {int(([lindex $channel 0] + [lindex $channel 1]) / 2 * $dbu)} }]
set trunk_end [lindex $centers end]
set step [expr {int($sram_trunk_step * $dbu)}]
set repeaters [expr {max(1, int(ceil(double($trunk_end - $root_x) / $step)))}]
set trunk_nets {}
set trunk_xs {}
set feed_net $branch_net
for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
  set x [expr {$root_x + ($trunk_end - $root_x) * $repeater / $repeaters}]
  set feed_net [branch_buffer clkbuf_sram_trunk_$repeater $sram_trunk_buffer $feed_net [strap_beside $x] $mouth_y]
  lappend trunk_nets $feed_net
  lappend trunk_xs $x
}

set hang_text [list [format "register leaves at %.1f ps before the macro branch" $register_arrival]]
set index 0
foreach channel $channel_list center $centers channel_index [lsearch -all $channel_list *] {
  # the repeater at or just west of the mouth
  set tap_net $branch_net
  foreach net $trunk_nets x $trunk_xs { if {$x <= $center + $dbu} { set tap_net $net } }
  set pins [dict get $channel_pins $channel]
  set rise_y [expr {int([tcl::mathop::+ {*}[lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]] / [llength $pins])}]
  if {$center != $trunk_end} {
    set tap_net [branch_buffer clkbuf_sram_tap_$channel_index $sram_trunk_buffer $tap_net [strap_beside $center] $mouth_y]
  }
  set rise_net [branch_buffer clkbuf_sram_channel_$channel_index $sram_trunk_buffer $tap_net [strap_beside $center] $rise_y]
  lappend hang_text [format "channel %.1f to %.1f um: tap at y %.1f um, riser to y %.1f um" {*}$channel [microns $mouth_y] [microns $rise_y]]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer_net [branch_buffer clkbuf_sram_$index $sram_clock_buffer $rise_net [strap_beside $pin_x] [expr {int($pin_y)}]]
    $iterm connect $buffer_net
    lappend hang_text [format "%-36s buffer at %.1f %.1f um" [[$iterm getInst] getName] [microns [strap_beside $pin_x]] [microns $pin_y]]
    incr index
  }
}

# clock trunks on M4 and M5
# In the crowded channel of the template macros the global router took the vertical trunks down to M3,
# which made the registers there 20 to 40 ps later than the placement estimates had them and left the
# route stage hold misses to pad. Every clock net that reaches no register or macro keeps to the two
# upper layers, as the tree was priced.
route_clock_trunks $clock_trunk_layers

global_connect
detailed_placement
write_report sram_clocks.rpt [join $hang_text "\n"]

source flow/scan/reorder.tcl

# timing repair
set hold_margin $tree_hold_margin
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
