source flow/scc_slice/setup.tcl

load_stage route
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# parasitics of the routed layout
proc read_routed_parasitics {name} {
  set spef [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file $::rc_rules {*}$::extract_options
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
read_routed_parasitics eco_routed
set before_text [timing_lines]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file eco_before_setup.rpt]

# nets that the router left markers on
proc marker_nets {report} {
  set names {}
  set channel [open [report_file $report]]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend names $name }
    }
  }
  close $channel
  lsort -unique $names
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Gaps are refilled with plain fill only, because decap cells put beside routed M1 break its spacing.
proc route_changes {report} {
  filler_placement [lsearch -all -inline -not $::filler_cells DECAP*]
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $::routing_layer_min -top_routing_layer $::routing_layer_max \
    -output_drc [report_file $report] -verbose 1
}

set route_markers [marker_nets route_drc.rpt]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set timing_misses [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0}]
set round_lines [list [format "extracted: %d slew and %d capacitance misses, %d nets with router markers" \
  $slew_misses $capacitance_misses [llength $route_markers]]]

# repair on the extracted layout
# Only what the extracted layout misses is repaired, with no timing margin beyond the constraints'
# own uncertainty (a hold margin just under zero keeps the repair from padding endpoints that pass),
# so that the round touches few nets. Slew and capacitance keep a small margin for the rerouted
# wires. Cells that were routed stay locked, so that only new and resized cells move in legalization.
# A layout that meets timing and has no router markers passes through unchanged, slew and
# capacitance misses included: a round for three slew misses rerouted its nets round the crowded pin
# walls and left 15 misses and -41.1 ps (run record Slice at the frozen outline).
set changed_cells {}
if {$timing_misses || [llength $route_markers]} {
  set routed_cells [dict create]
  foreach inst [[block] getInsts] { dict set routed_cells [$inst getName] [[$inst getMaster] getName] }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin -0.1 -max_buffer_percent $hold_buffer_percent

  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [[$inst getMaster] getName]} {
      lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }

  # new and changed connections lose their wires, as do the nets with markers
  set reroute [dict create]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
    }
  }
  foreach name $route_markers {
    set net [[block] findNet $name]
    if {$net ne "NULL"} { dict set reroute $name $net }
  }
  destroy_wires [dict values $reroute]
  # The incremental router counts the kept detailed wires against the gcells' capacity and reports
  # overflow that the detailed router does not meet, so congestion does not stop it here.
  global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_congestion.rpt]
  route_changes eco_drc.rpt
  lappend round_lines [format "round 1: %d cells changed, %d nets rerouted, %d router markers left" \
    [llength $changed_cells] [dict size $reroute] [router_violations eco_drc.rpt]]

} else {
  file copy -force [report_file route_drc.rpt] [report_file eco_drc.rpt]
  lappend round_lines "no round: timing met and no router markers"
}
check_supplies
save_stage eco

# figures after the round
read_routed_parasitics eco_final
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file eco_after_setup.rpt]
lappend round_lines [format "after: %d slew and %d capacitance misses" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
write_report eco_timing.rpt [join [concat [list "before, extracted"] $before_text $round_lines \
  [list "after, extracted"] [timing_lines]] "\n"]
