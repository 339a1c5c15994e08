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

# fill removal that notes where the decap cells stood
proc remove_fill {} {
  set ::removed_decaps {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![string match DECAP* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend ::removed_decaps [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$master getWidth]]
  }
  remove_fillers
}

# Each decap goes back where it stood unless a cell of the round now overlaps it. The routing was made
# around those decaps, and a refill with plain fill alone took the top from 0.37 to 3.4 million fill
# cells.
proc restore_decaps {} {
  if {![info exists ::removed_decaps]} return
  set spans [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  foreach entry $::removed_decaps {
    lassign $entry name master_name x y orient width
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} { set free 0; break }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "flow: [llength $::removed_decaps] decaps removed, $restored restored"
  unset ::removed_decaps
}

# Gaps left by the round's cells are filled with plain fill only, because decap cells put beside
# routed M1 break its spacing. The lowest layer may be raised for a round whose nets must keep off the
# cells' M1.
proc route_changes {report {layer_min ""}} {
  if {$layer_min eq ""} { set layer_min $::routing_layer_min }
  restore_decaps
  filler_placement [lsearch -all -inline -not $::filler_cells DECAP*]
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $layer_min -top_routing_layer $::routing_layer_max \
    -output_drc [report_file $report] -verbose 1
}

# Router M1 over a cell's contacts
# A cell's contact (V0) must be exactly as wide as the M1 over it, so the M1 must end at two opposite
# sides of the contact. Where the router's M1 (a wire, or a VIA12's enclosure) lies on a contact
# and the pin's own M1 runs on past it the other way, M1 runs past all four sides and the contact
# is too narrow. The router sees no contacts: their boxes come from the kit's cell layouts
# (flow/lib/contacts.py writes them, by cell, into the file CELL_CONTACTS names).
proc read_cell_contacts {} {
  if {![info exists ::env(CELL_CONTACTS)] || ![file readable $::env(CELL_CONTACTS)]} {
    fail "no cell contact file (CELL_CONTACTS)"
  }
  source $::env(CELL_CONTACTS)
  if {![dict size $cell_contacts]} { fail "no cell contacts in $::env(CELL_CONTACTS)" }
  set ::cell_contacts $cell_contacts
}

# M1 boxes of a net's routing, wires and via enclosures alike
proc routed_m1_boxes {wire} {
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq "M1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc box_covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $ix1 <= $ox1 && $oy0 <= $iy0 && $iy1 <= $oy1}
}

# {net pin contact} for each contact of a net's cells that its routed and pin M1 run past on all four
# sides; only contacts that the router's M1 touches are judged
proc covered_contacts {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set routed [routed_m1_boxes $wire]
    if {![llength $routed]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::cell_contacts $master]} continue
      set transform [$inst getTransform]
      set pin_boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M1"} continue
          set rect [$geometry getBox]
          $transform apply $rect
          lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach contact [dict get $::cell_contacts $master] {
        set rect [odb::Rect {*}$contact]
        $transform apply $rect
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
        set touched 0
        foreach box $routed {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { set touched 1; break }
        }
        if {!$touched} continue
        # a strip one nanometre wide outside each side must lie in one M1 box
        set open 0
        foreach strip [list [list $x0 [expr {$y0 - 1}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + 1}]] \
                            [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1]] {
          set covered 0
          foreach box [concat $routed $pin_boxes] {
            if {[box_covers $box $strip]} { set covered 1; break }
          }
          if {!$covered} { set open 1; break }
        }
        if {!$open} {
          lappend found [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" [list $x0 $y0 $x1 $y1]]
        }
      }
    }
  }
  return $found
}
