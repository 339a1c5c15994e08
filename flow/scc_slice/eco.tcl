source flow/scc_slice/setup.tcl
source flow/eco/common.tcl

load_stage route
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

read_routed_parasitics eco_routed
set before_text [timing_lines]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file eco_before_setup.rpt]

# pins over their slew or capacitance limit, worst first, as {pin kind limit value}
proc limit_misses {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set misses {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin limit value] && $kind ne ""} {
      lappend misses [list $pin $kind $limit $value [expr {($value - $limit) / $limit}]]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit\s|-+$)} $line]} {
      fail "limit report: unread line: $line"
    }
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $misses] != $counted} { fail "limit report lists [llength $misses] of $counted misses" }
  lmap miss [lsort -real -decreasing -index 4 $misses] { lrange $miss 0 3 }
}

proc worst_miss {misses} {
  if {![llength $misses]} { return {} }
  lassign [lindex $misses 0] name kind limit value
  list [format "worst miss: %s %s %.1f against %.1f" $name $kind $value $limit]
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  return $object
}

proc pin_signature {cell} {
  lsort [lmap port [get_lib_pins -of_objects $cell] {
    list [get_property $port name] [get_property $port direction] [get_property $port function]
  }]
}

proc output_drive {cell} {
  get_property [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0] drive_resistance
}

# cells of the same library, pins and functions with a stronger output, smallest first
proc stronger_cells {cell} {
  set signature [pin_signature $cell]
  set drive [output_drive $cell]
  set cells {}
  foreach other [get_lib_cells [get_full_name [get_property $cell library]]/*] {
    if {[get_property $other dont_use] || [pin_signature $other] ne $signature} continue
    if {[output_drive $other] < $drive} { lappend cells [list [get_property $other name] [get_property $other area]] }
  }
  lmap entry [lsort -real -index 1 $cells] { lindex $entry 0 }
}

# Capacitance is cleared without margin, since its limit moves with the driver.
proc pin_clear {name kind limit margin} {
  if {$kind eq "slew"} {
    return [expr {[get_property [pin_or_port $name] slew_max] <= $limit * (1 - $margin)}]
  }
  expr {[lsearch -index 0 [limit_misses] $name] < 0}
}

# The driver of each net that misses takes the smallest stronger cell of its own library that clears
# the pin, so that no cell is added and legalization moves only the resized cell. A size that misses
# timing or adds a miss elsewhere is passed over.
proc resize_drivers {misses margin} {
  set lines {}
  foreach miss $misses {
    lassign $miss name kind limit value
    if {[pin_clear $name $kind $limit $margin]} continue
    set driver [get_pins -quiet -of_objects [get_property [pin_or_port $name] net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend lines "left $name: its net has no driving cell"
      continue
    }
    set inst [get_property $driver instance]
    set inst_name [get_full_name $inst]
    set original [get_property $inst ref_name]
    set before [lmap other [limit_misses] { lindex $other 0 }]
    set chosen ""
    foreach candidate [stronger_cells [get_property $inst liberty_cell]] {
      replace_cell $inst_name $candidate
      set added [lmap other [limit_misses] { if {[lindex $other 0] in $before} continue; lindex $other 0 }]
      if {[pin_clear $name $kind $limit $margin] && ![llength $added] &&
          [worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $inst_name $original
      lappend lines "left $name: no stronger $original clears it"
    } else {
      lappend lines [format "resized %s from %s to %s for %s (%s %.1f against %.1f)" \
        $inst_name $original $chosen $name $kind $value $limit]
    }
  }
  return $lines
}

set route_markers [marker_nets route_drc.rpt]
set misses [limit_misses]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set timing_misses [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0}]
set round_lines [list [format "extracted: %d slew and %d capacitance misses, %d nets with router markers" \
  $slew_misses $capacitance_misses [llength $route_markers]] {*}[worst_miss $misses]]

# repair round
# A timing miss or a router marker takes a repair round. Only what the extracted layout misses is
# repaired, with no timing margin beyond the constraints' own uncertainty (a hold margin just under
# zero keeps the repair from padding endpoints that pass), so that the round touches few nets. Slew
# and capacitance keep a small margin for the rerouted wires. A round that leaves a miss takes a
# second one, whose hold margin also pads the endpoints that meet hold narrowly.
# Slew misses alone take no repair round but the resize rounds below: a repair round for three slew
# misses rerouted its nets round the crowded pin walls and left 15 misses and -41.1 ps (run record
# Slice at the frozen outline). The misses that a repair round leaves go to the resize rounds too.
set repaired 0
foreach round_hold_margin [list $hold_margin $eco_hold_guard] {
  if {!$timing_misses && ![llength $route_markers]} break
  set routed_cells [cell_masters]
  remove_fill
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $hold_buffer_percent
  set changed_cells [place_changed_cells $routed_cells]

  set rerouted [reroute_changes $changed_cells $route_markers]
  route_changes eco_drc.rpt
  lappend round_lines [format "repair round, hold margin %.1f ps: %d cells changed, %d nets rerouted, %d router markers left" \
    $round_hold_margin [llength $changed_cells] $rerouted [router_violations eco_drc.rpt]]
  read_routed_parasitics eco_repaired
  set misses [limit_misses]
  set route_markers [marker_nets eco_drc.rpt]
  set timing_misses [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0}]
  set repaired 1
}

if {[llength $misses]} {
  # resize rounds
  # The resized cells' nets keep their wires, and the router only joins them to the new pins, so
  # that they keep the routes on which the sizes were chosen. With their wires destroyed, the
  # incremental global route led two of them over the full strip above the macro row and the router
  # left 6 markers. The router still moves wires near the new pins, which can push another net of
  # the crowded strip over its slew limit, so the layout is extracted again after each round.
  # Every pin that missed must end 5% inside its slew limit, for the wires that the router moves.
  set limit_margin 0.05
  set resize_rounds 3
  for {set round 1} {$round <= $resize_rounds} {incr round} {
    set routed_cells [cell_masters]
    remove_fill
    global_route -start_incremental
    lappend round_lines {*}[resize_drivers $misses $limit_margin]
    set changed_cells [place_changed_cells $routed_cells]
    global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_congestion.rpt]
    route_changes eco_drc.rpt
    read_routed_parasitics eco_resize_$round
    set misses [limit_misses]
    lappend round_lines [format "resize round %d: %d cells changed, %d nets reconnected, %d router markers left, %d misses left" \
      $round [llength $changed_cells] [dict size [cell_nets $changed_cells]] [router_violations eco_drc.rpt] [llength $misses]]
    if {![llength $misses] || ![llength $changed_cells] || [router_violations eco_drc.rpt]} break
  }

} elseif {!$repaired} {
  file copy -force [report_file route_drc.rpt] [report_file eco_drc.rpt]
  lappend round_lines "no round: timing met, no router markers and no limit misses"
}

# A resize round behind a repair round left 191 spacing markers, mostly on nets that it had not
# touched, and one more pass of the router cleared them.
if {[router_violations eco_drc.rpt]} {
  route_changes eco_drc.rpt
  lappend round_lines [format "router pass: %d router markers left" [router_violations eco_drc.rpt]]
}
# contact rounds
# Router M1 that runs past all four sides of a cell's contact (see covered_contacts) is taken up
# and its nets routed again, until none is left or the rounds are spent; what is left stands in
# the report for sign-off's DRC to judge.
# Their nets are routed again with no M1 wire of their own, so that the router reaches each pin from
# M2 by a via alone.
read_cell_contacts
set contact_rounds 3
set contact_layer_min M2
set covered [covered_contacts]
for {set round 1} {$round <= $contact_rounds && [llength $covered]} {incr round} {
  set nets [lsort -unique [lmap entry $covered { lindex $entry 0 }]]
  lappend round_lines [format "contact round %d: %d contacts under router M1 on four sides, on nets %s" \
    $round [llength $covered] [join $nets ", "]]
  foreach entry $covered { lappend round_lines "  [lindex $entry 1] at [lindex $entry 2]" }
  remove_fill
  set_routing_layers -signal $contact_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
  global_route -start_incremental
  reroute_changes {} $nets
  route_changes eco_contact_drc.rpt $contact_layer_min
  set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
  set covered [covered_contacts]
  lappend round_lines [format "contact round %d: %d router markers left, %d contacts left" \
    $round [router_violations eco_contact_drc.rpt] [llength $covered]]
}
if {![llength $covered]} { lappend round_lines "contacts: none under router M1 on four sides" }

check_supplies
save_stage eco

# figures after the rounds
read_routed_parasitics eco_final
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file eco_after_setup.rpt]
lappend round_lines [format "after: %d slew and %d capacitance misses" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]] {*}[worst_miss [limit_misses]]
write_report eco_timing.rpt [join [concat [list "before, extracted"] $before_text $round_lines \
  [list "after, extracted"] [timing_lines]] "\n"]
