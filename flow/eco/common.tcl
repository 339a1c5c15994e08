# parasitics of the routed layout, written and read for each corner
proc read_routed_parasitics {name} {
  set spef [file join $::build_dir $name.spef]
  set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
  extract_parasitics -ext_model_file $::rc_rules {*}$options
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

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

# cells by name and master, to tell the ones that a round adds or resizes
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Cells that were routed stay locked, so that only new and resized cells move in legalization.
proc place_changed_cells {routed} {
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  return $changed
}

proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# New and changed connections lose their wires, as do the named nets, and get global routes again;
# returns how many nets lost their wires. The incremental router counts the kept detailed wires
# against the gcells' capacity and reports overflow that the detailed router does not meet, so
# congestion does not stop it here.
proc reroute_changes {cells net_names} {
  set nets [cell_nets $cells]
  foreach name $net_names {
    set net [[block] findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  destroy_wires [dict values $nets]
  global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_congestion.rpt]
  dict size $nets
}

# Gaps are refilled with plain fill only, because decap cells put beside routed M1 break its spacing.
proc route_changes {report} {
  filler_placement [lsearch -all -inline -not $::filler_cells DECAP*]
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $::routing_layer_min -top_routing_layer $::routing_layer_max \
    -output_drc [report_file $report] -verbose 1
}
