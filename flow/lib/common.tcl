set flow_lib_dir [file dirname [info script]]

proc fail {message} {
  puts stderr "flow: $message"
  error $message
}

# libraries
proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach lef [macro_lefs] { read_lef $lef }
}

proc read_timing_libraries {} {
  source [file join $::flow_lib_dir corners.tcl]
}

# constraints
# A constraint that names nothing only warns, so the whole read is captured and any warning fails the stage.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  foreach line $faults { puts stderr $line }
  if {[llength $faults]} { fail "$sdc: [llength $faults] constraint faults" }
}

proc set_wire_estimates {} {
  source [file join $::platform_dir setRC.tcl]
}

# stage database and def
proc save_stage {stage} {
  file mkdir $::build_dir
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

proc load_stage {stage} {
  read_db [file join $::build_dir $stage.odb]
  read_timing_libraries
}

proc report_file {name} {
  set folder [file join $::build_dir reports]
  file mkdir $folder
  file join $folder $name
}

# geometry
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc block {} { [[ord::get_db] getChip] getBlock }

proc macro_instances {} {
  lmap inst [[block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }
}

# standard-cell area, taps and fillers left out
proc is_logic_cell {master} {
  if {[$master isBlock]} { return 0 }
  expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_logic_cell $master]} { set area [expr {$area + [master_area $master]}] }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [macro_instances] { set area [expr {$area + [master_area [$inst getMaster]]}] }
  return $area
}

proc core_area {} {
  set core [[block] getCoreArea]
  expr {[microns [$core dx]] * [microns [$core dy]]}
}

# utilization is the standard-cell area over the core less the macros
proc utilization {} {
  expr {[cell_area] / ([core_area] - [macro_area])}
}

proc report_utilization {} {
  set lines {}
  lappend lines [format "core area       %10.1f um2" [core_area]]
  lappend lines [format "macro area      %10.1f um2" [macro_area]]
  lappend lines [format "cell area       %10.1f um2" [cell_area]]
  lappend lines [format "utilization     %10.1f %%" [expr {100 * [utilization]}]]
  set counts [dict create logic 0 flops 0 slvt 0 physical 0 macros 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {![is_logic_cell $master]} {
      dict incr counts physical
    } else {
      dict incr counts logic
      if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
      if {[string match *_SL $name]} { dict incr counts slvt }
    }
  }
  lappend lines [format "logic cells     %10d" [dict get $counts logic]]
  lappend lines [format "flip-flops      %10d" [dict get $counts flops]]
  lappend lines [format "slvt cells      %10d (%.1f %%)" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}]]
  lappend lines [format "tap and filler  %10d" [dict get $counts physical]]
  lappend lines [format "macros          %10d" [dict get $counts macros]]
  return [join $lines "\n"]
}

proc write_report {name text} {
  set channel [open [report_file $name] w]
  puts $channel $text
  close $channel
  puts $text
}

# stage checks
proc check_constrained {} {
  tee -quiet -variable messages {check_setup -verbose}
  set text [string trim $messages]
  if {$text ne ""} {
    puts stderr $text
    fail "timing setup is incomplete"
  }
}

proc check_macros {} {
  set die [[block] getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "$name is off the manufacturing grid" }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}

# every supply pin of every instance on a supply net of its own kind
proc check_supply_pins {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} { puts stderr "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { fail "$open supply pins are not connected" }
}

proc check_supplies {args} {
  check_supply_pins
  foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
}

# stage steps shared by the levels

proc timing_lines {} {
  list \
    [format "setup wns, slow  %8.1f ps" [worst_slack -max -corner slow]] \
    [format "setup tns, slow  %8.1f ps" [total_negative_slack -max -corner slow]] \
    [format "hold wns, fast   %8.1f ps" [worst_slack -min -corner fast]] \
    [format "hold tns, fast   %8.1f ps" [total_negative_slack -min -corner fast]]
}

proc report_stage_paths {stage {count 10}} {
  report_checks -corner slow -path_delay max -group_path_count $count -format full_clock_expanded > [report_file ${stage}_setup.rpt]
  report_checks -corner fast -path_delay min -group_path_count $count -format full_clock_expanded > [report_file ${stage}_hold.rpt]
}

# global-route parasitics from the extraction rules, where the layout tool takes them from a hook
proc set_extraction_estimates {} {
  if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} { source $::env(ESTIMATE_HOOK) }
}

# cells by name, to tell the ones that a repair adds
proc cell_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Repair buffers join no fence, so the legalizer moves one that lands inside a fence out of it, up to
# 80 um from its net. Where a level sets fence_repair_buffers, a new cell that stands inside a fence
# and connects to the cells of that fence only joins it. A cell that only connects to a fence is left
# where it stands: a rebuilt gate joined the fence of its inputs 120 um from its loads, twice on one
# path. The slice leaves it off: its fenced channels, crowded by their macro pins, then took the
# buffers and routed worse (run record Slice at the frozen outline).
proc inside_group {inst group} {
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

proc fence_new_cells {before} {
  if {![info exists ::fence_repair_buffers] || !$::fence_repair_buffers} return
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} { lappend groups [$group getName] }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1} continue
    set group [[block] findGroup [lindex $groups 0]]
    if {[inside_group $inst $group]} { $group addInst $inst }
  }
}

proc repair_after_tree {} {
  global setup_margin hold_margin hold_buffer_percent
  set before [cell_names]
  estimate_parasitics -placement
  repair_clock_nets
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  fence_new_cells $before
  detailed_placement
  check_placement -verbose
}

# Clock nets that reach no register or block are held to the given layers, where the tree builder
# priced them; the leaf nets keep the full range. The layout tool takes the layers of single nets
# through a hook.
proc route_clock_trunks {layers} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} { set leaf 1; break }
    }
    if {!$leaf && [llength [$net getITerms]] > 1} { lappend nets [$net getName] }
  }
  if {![info exists ::env(NET_LAYERS_HOOK)] || ![file readable $::env(NET_LAYERS_HOOK)]} {
    fail "no hook for the layers of single nets (NET_LAYERS_HOOK)"
  }
  set ::net_layer_nets $nets
  set ::net_layer_range $layers
  source $::env(NET_LAYERS_HOOK)
}

# global route that stops the stage beyond the given overflow
proc global_route_within {limit} {
  tee -variable text [list global_route -verbose -allow_congestion \
    -congestion_report_file [report_file route_congestion.rpt]]
  write_report route_global_route.rpt $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
    fail "no congestion total in the global route report"
  }
  if {$overflow > $limit} { fail "global route overflow of $overflow tracks" }
}

# Slew and capacitance are repaired with a margin on global routes, because extraction after
# detailed routing reads longer wires (slews up to 536 ps against 320 at a margin of 15%) and would
# leave an ECO many nets to reroute.
proc repair_on_global_routes {} {
  global setup_margin hold_margin hold_buffer_percent
  set before [cell_names]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  fence_new_cells $before
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file route_congestion_incremental.rpt]
}

# Fill and decap cells go in ahead of detailed routing, because decaps placed after it can break
# spacing to the routed M1.
proc fill_and_route {} {
  global filler_cells routing_layer_min routing_layer_max
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -output_drc [report_file route_drc.rpt] -verbose 1
}

# final database, netlists and constraints, written before extraction drops the router's patches;
# then the parasitics, read once for each corner
proc write_final_views {} {
  global build_dir rc_rules
  write_db [file join $build_dir final.odb]
  write_def [file join $build_dir final.def]
  write_verilog [file join $build_dir final.v]
  write_verilog -include_pwr_gnd [file join $build_dir final_power.v]
  write_sdc [file join $build_dir final.sdc]
  set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
  extract_parasitics -ext_model_file $rc_rules {*}$options
  write_spef [file join $build_dir final.spef]
  foreach corner {slow fast} { read_spef -corner $corner [file join $build_dir final.spef] }
}

proc router_violations {name} {
  set channel [open [report_file $name]]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

proc signal_wire_length {} {
  set length 0.0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set length [expr {$length + [microns [$wire getLength]]}] }
  }
  return $length
}
