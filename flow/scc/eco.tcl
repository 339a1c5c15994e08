source flow/scc/setup.tcl
source flow/eco/common.tcl

load_stage route
read_slice_views
read_tree_constraints
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# Sign-off extracts the layout again, and on long nets read slews up to 28% slower than this stage
# does (361.4 ps against 281.0 ps on a net of 175 um) and one hold endpoint 0.08 ps below zero where
# this stage had met both. The rounds therefore repair against the constraints' 8 ps of hold
# uncertainty and 2 ps more, and against a slew limit of 250 ps, which is 320 ps less 28%.
set eco_hold_uncertainty 10
set eco_slew_limit 250
proc read_repair_constraints {spef} {
  read_tree_constraints
  foreach corner {slow fast} { read_spef -corner $corner [file join $::build_dir $spef.spef] }
  hold_inputs_early
  set_clock_uncertainty -hold $::eco_hold_uncertainty [all_clocks]
  set_max_transition $::eco_slew_limit [current_design]
}

# extracted layout
read_routed_parasitics eco_routed
read_repair_constraints eco_routed
set before_lines [timing_lines]
report_stage_paths eco_before

set round_lines [list [format "extracted: %d slew and %d capacitance misses, %d nets with router markers" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [marker_nets route_drc.rpt]]]]

# repair rounds
# Timing is repaired on the extracted layout with small margins, so that a round touches few nets, and
# the layout is extracted again after each round.
set eco_setup_margin 5
set eco_hold_margin $hold_margin
set eco_rounds 3
# Detailed routing put a few long nets of the spine onto M2 runs of about 100 um, with slews up to 343 ps
# that the global routes did not show, so the rounds repair slew and capacitance too. The margin is small
# because the rerouted nets are extracted again.
set eco_limit_margin 2
set drc_report route_drc.rpt
set round_hold_margin $eco_hold_margin
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set route_markers [marker_nets $drc_report]
  set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0 && ![llength $route_markers] && !$limit_misses} break
  set routed [cell_masters]
  remove_fill
  global_route -start_incremental
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $hold_buffer_percent
  fence_new_cells $routed
  set changed [place_changed_cells $routed]

  set rerouted [reroute_changes $changed $route_markers]
  set drc_report eco_drc_$round.rpt
  route_changes $drc_report
  read_routed_parasitics eco_round_$round
  read_repair_constraints eco_round_$round
  lappend round_lines [format "round %d: %d cells changed, %d nets rerouted, %d router markers left" \
    $round [llength $changed] $rerouted [router_violations $drc_report]]
  lappend round_lines {*}[timing_lines]
  # a round that leaves hold below zero is followed by one that also pads the narrowly met endpoints
  if {[worst_slack -min -corner fast] < 0} { set round_hold_margin $eco_hold_guard }
}
if {$round == 1} { lappend round_lines "no round: timing met and no router markers" }
file copy -force [report_file $drc_report] [report_file eco_drc.rpt]
check_supplies
save_stage eco

# figures after the rounds
report_stage_paths eco_after
lappend round_lines [format "after: %d slew and %d capacitance misses" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
write_report eco_timing.rpt [join [concat [list "before, extracted"] $before_lines $round_lines \
  [list "after, extracted"] [timing_lines]] "\n"]
