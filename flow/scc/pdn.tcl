# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# top mesh
# The IR analysis draws each slice's current from its M5 straps along the slice's centre line, so a
# VDD and a VSS strap on M8 meet there at their least spacing; the M5 strap between a drawing point
# and its nearest M8 crossing took 14 mV of the 32.8 mV at a slice. The slice rows' centre lines lie
# 0.425 um off the 11.2 um pitch, so the pairs stand midway. M9 repeats each net every 5.6 um, which
# shares the slice currents among more straps, and every 16 um bump pad covers two of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_pair_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.6 -offset 2.8 -extend_to_boundary
# The stacked vias pass V6, whose cuts need 0.078 um of pitch to keep their spacing. Seven rows of cuts
# keep their M6 and M7 pads under M6's 0.64 um maximum width and give V7 its enclosure by M7; the full
# height of the M8 strap broke both rules (M6.W.2, V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
# Cuts between M8 and M9 at 0.114 um keep the wires legal in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# The slice brings VDD and VSS out on M5 straps, joined to the M8 mesh wherever they cross.
define_pdn_grid -name slices -macro -cells scc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen

# strap ends at the slices
# pdngen runs every second M5 strap of the spine out to an M8 strap that crosses the spine's edge, to
# within a track of the slices' pin edges. A pin above such a strap has no room to turn onto M4, and
# the router then enters it from M6, where pins one track apart break the M6 end-of-line and V5
# spacing rules. Each spine strap is cut back to the rows, together with the via stack to M8 on the
# part cut away; the strap still meets the M8 straps that cross the spine.
set strap_end [[[ord::get_db_tech] findLayer M5] getWidth]
set rows_low inf
set rows_high -inf
foreach row [[block] getRows] {
  set box [$row getBBox]
  set rows_low [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
}
set strap_low [expr {$rows_low - $strap_end}]
set strap_high [expr {$rows_high + $strap_end}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    set straps {}
    set stack {}
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer eq "M5" && [$box getDY] > [$box getDX] && ([$box yMin] < $strap_low || [$box yMax] > $strap_high)} {
        lappend straps $box
      } elseif {$layer in {"" M6 M7}} {
        lappend stack $box
      }
    }
    foreach strap $straps {
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set kept {}
      foreach box $stack {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && ($y < $strap_low || $y > $strap_high)} {
          odb::dbSBox_destroy $box
        } else {
          lappend kept $box
        }
      }
      set stack $kept
      odb::dbSBox_create $swire [$strap getTechLayer] $x0 [expr {max($y0, $strap_low)}] \
        $x1 [expr {min($y1, $strap_high)}] STRIPE
      odb::dbSBox_destroy $strap
      incr trimmed
    }
  }
}
puts "spine straps cut back to the rows: $trimmed"

# via stacks at the slices' centre lines
# The IR analysis draws each slice's current from its M5 straps on the slice's centre line, and the
# current runs along the 0.12 um M5 strap to the nearest via stack up to M8. The seven-row stacks stand
# at the middle of their 1.6 um M8 strap, so the nearest cut lay 1.25 um from the line where the strap's
# edge is 0.71 um from it, and the top read 4.23% (VDD) and 3.66% (VSS) against 2.5%. On the M8 strap
# nearest each slice's centre line, on either side, the stack's cuts move to the strap's edge on the
# line's side, with 11 nm of M8 beyond the last cut; the M8 of the stack stays where the strap is.
proc stack_via {name} {
  set via [[block] findVia $name]
  if {$via eq "NULL"} { fail "grid: no via $name" }
  return $via
}

# The stack's vias are placed at the moved point, the M7 to M8 via as a copy, drawn as boxes, whose
# M8 box stays where the strap is. OpenROAD's grid checker joins a via to the metal under its origin,
# so a via whose cuts stood off its origin was read as unconnected.
proc shifted_top_via {via shift} {
  set name [format "%s_m8%s%d" [$via getName] [expr {$shift < 0 ? "p" : "m"}] [expr {abs($shift)}]]
  set copy [[block] findVia $name]
  if {$copy ne "NULL"} { return $copy }
  set top [$via getTopLayer]
  set copy [odb::dbVia_create [block] $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set dy [expr {$layer eq $top ? -$shift : 0}]
    odb::dbBox_create $copy $layer [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]
  }
  return $copy
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set cut_half [expr {round(0.25 * $dbu)}]
set m8_cut_margin [expr {round(0.011 * $dbu)}]
set slice_lines {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "scc_slice"} continue
  set box [$inst getBBox]
  lappend slice_lines [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $slice_lines]} { fail "grid: no slice to shift the via stacks at" }

set shifted 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    # M8 straps, and the vias of each stack by their common origin
    # and the M6 and M7 patches that join a stack's pads, by their centre
    set straps {}
    set stacks [dict create]
    set patches [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend stacks [$box getViaXY] $box
      } elseif {[$box getTechLayer] eq $m8} {
        lappend straps [list [$box yMin] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        dict lappend patches [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
      }
    }
    set moves {}
    dict for {point parts} $stacks {
      lassign $point x y
      set names [lmap part $parts { expr {[$part getBlockVia] eq "NULL" ? "" : [[$part getBlockVia] getName]} }]
      if {![llength [lsearch -all -inline $names via7_8_*]]} continue
      foreach line $slice_lines {
        lassign $line x0 x1 line_y
        if {$x < $x0 || $x > $x1} continue
        set strap {}
        foreach candidate $straps {
          if {$y > [lindex $candidate 0] && $y < [lindex $candidate 1]} { set strap $candidate }
        }
        if {![llength $strap]} continue
        lassign $strap low high
        if {abs($line_y - $y) > 2 * ($high - $low)} continue
        # only the strap nearest to the line on its side
        set side [expr {$y < $line_y ? 1 : -1}]
        set nearer 0
        foreach other $straps {
          set other_y [expr {([lindex $other 0] + [lindex $other 1]) / 2}]
          if {($side > 0 && $other_y > $y && $other_y < $line_y) || ($side < 0 && $other_y < $y && $other_y > $line_y)} {
            set nearer 1
          }
        }
        if {$nearer} continue
        set shift [expr {$side > 0 ? $high - $m8_cut_margin - $cut_half - $y : $low + $m8_cut_margin + $cut_half - $y}]
        lappend moves [list $x $y $shift $parts]
      }
    }
    foreach move $moves {
      lassign $move x y shift parts
      if {[llength $parts] != 3} { fail "grid: [llength $parts] vias in the stack at $x $y" }
      foreach part $parts {
        set via [$part getBlockVia]
        if {$via eq "NULL"} { fail "grid: the stack at $x $y holds a technology via" }
        if {[[$via getTopLayer] getName] eq "M8"} { set via [shifted_top_via $via $shift] }
        set shape [$part getWireShapeType]
        odb::dbSBox_destroy $part
        odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $shape
      }
      if {[dict exists $patches [list $x $y]]} {
        foreach patch [dict get $patches [list $x $y]] {
          set layer [$patch getTechLayer]
          set shape [$patch getWireShapeType]
          lassign [list [$patch xMin] [$patch yMin] [$patch xMax] [$patch yMax]] px0 py0 px1 py1
          odb::dbSBox_destroy $patch
          odb::dbSBox_create $swire $layer $px0 [expr {$py0 + $shift}] $px1 [expr {$py1 + $shift}] $shape
        }
      }
      incr shifted
    }
  }
}
puts "via stacks moved to the strap edge at the slices' centre lines: $shifted"
if {!$shifted} { fail "grid: no via stack moved at the slices' centre lines" }
