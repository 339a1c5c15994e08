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

# supply columns at the slices' centre lines
# The IR analysis draws each slice's current from its M5 straps on the slice's centre line. Each strap
# then carried about 2.7 mA along 0.89 um of its 0.12 um M5 (3.4 ohm) to a single-column stack of
# seven V5, V6 and V7 cuts (about 4 ohm), and the top read 3.68% (VDD) and 3.09% (VSS) against 2.5%.
# The M8 straps of a pair keep 1.0 um between them (M8.S.8), so no M8 of either net can lie over the
# line. On the M8 strap nearest each slice's centre line, on either side, the stack of each slice
# strap is replaced by a supply column: an M7 bar 0.288 um wide beside the M5 strap, from the line
# through the M8 strap, joined to the M5 strap by pads with two columns of V5 and four of V6 at the
# line itself and every 0.624 um from it over the M8 strap, and to M8 by four columns of V7 along the
# strap's height. The M6 pads are 0.544 um high and the M7 bar 0.288 um wide: odd multiples of M6's and M7's
# least width, under their 0.64 um maximum (M6.W.2, M6.W.3, M7.W.2, M7.W.3). V6 and V7 keep 11 nm of
# M6 and M7 on two opposite sides (V6.M6.EN.1, V7.M7.EN.1) and 46 nm between cuts; V5 keeps 18 nm of
# M5 on the strap's sides and 36 nm between its columns (V5.M5.EN.1, V5.S.1-2-3). Both widths are in
# the technology LEF's width tables of M6 and M7.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set v5 [[ord::get_db_tech] findLayer V5]
set v6 [[ord::get_db_tech] findLayer V6]
set v7 [[ord::get_db_tech] findLayer V7]
set bar_width [um 0.288]
set pad_half [um 0.272]
set cut_pitch [um 0.078]
set m8_margin [um 0.011]
# The technology LEF asks 72 nm of M6 and M7 beside a shape wider than 32 nm, which the router holds
# the grid to as well: the pads follow each other at 0.624 um, and the two nets' pads and bars at the
# line keep 80 nm between them.
set pad_pitch [um 0.624]
set net_gap [um 0.080]

# a block via of cut columns and rows, its origin at (0, 0)
proc column_via {name bottom cut top columns cut_w rows cut_h bottom_box top_box} {
  set via [[block] findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create [block] $name]
  odb::dbBox_create $via $bottom {*}$bottom_box
  odb::dbBox_create $via $top {*}$top_box
  foreach cx $columns {
    foreach cy $rows {
      odb::dbBox_create $via $cut [expr {$cx - $cut_w / 2}] [expr {$cy - $cut_h / 2}] \
        [expr {$cx + $cut_w / 2}] [expr {$cy + $cut_h / 2}]
    }
  }
  return $via
}
proc centred_rows {count pitch} {
  set offsets {}
  for {set k 0} {$k < $count} {incr k} { lappend offsets [expr {round(($k - ($count - 1) / 2.0) * $pitch)}] }
  return $offsets
}

set slice_lines {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "scc_slice"} continue
  set box [$inst getBBox]
  lappend slice_lines [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $slice_lines]} { fail "grid: no slice to build the supply columns at" }

# The slice's VDD and VSS straps come in pairs 0.192 um apart, so each column grows away from the
# other net's strap: its bar ends 40 nm short of the middle between the two straps.
set builds {}
set stack_x [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    # M8 straps, the vias of each stack by their common origin,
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
    dict for {point parts} $stacks {
      lassign $point x y
      set names [lmap part $parts { expr {[$part getBlockVia] eq "NULL" ? "" : [[$part getBlockVia] getName]} }]
      if {![llength [lsearch -all -inline $names via7_8_*]]} continue
      dict lappend stack_x $net_name $x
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
        set stack_patches [expr {[dict exists $patches [list $x $y]] ? [dict get $patches [list $x $y]] : {}}]
        lappend builds [list $net_name $swire $x $y $line_y $side $low $high $parts $stack_patches]
      }
    }
  }
}

set columns 0
foreach build $builds {
  lassign $build net_name swire x y line_y side low high parts stack_patches
  if {[llength $parts] != 3} { fail "grid: [llength $parts] vias in the stack at $x $y" }
  # the other net's strap of the pair
  set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set partner {}
  foreach other_x [dict get $stack_x $other_net] {
    if {abs($other_x - $x) <= [um 0.3]} { lappend partner $other_x }
  }
  if {[llength [lsort -unique $partner]] != 1} { fail "grid: no single $other_net strap beside the $net_name strap at $x" }
  set partner [lindex $partner 0]
  set toward [expr {$partner > $x ? 1 : -1}]
  set near_edge [expr {($x + $partner) / 2 - $toward * $net_gap / 2}]
  set far_edge [expr {$near_edge - $toward * $bar_width}]
  set bar_x0 [expr {min($near_edge, $far_edge)}]
  set bar_x1 [expr {max($near_edge, $far_edge)}]
  set bar_x [expr {($bar_x0 + $bar_x1) / 2}]
  set half [expr {$bar_width / 2}]
  foreach part $parts { odb::dbSBox_destroy $part }
  foreach patch $stack_patches { odb::dbSBox_destroy $patch }

  # vias: V5 at the strap, its M6 pad over the bar; V6 and V7 centred on the bar
  set pad_box [list -$half -$pad_half $half $pad_half]
  set offset [expr {$bar_x - $x}]
  set via_v5 [column_via scc_column_v5_[expr {$offset < 0 ? "m" : "p"}][expr {abs($offset)}] $m5 $v5 $m6 \
    [list [um -0.030] [um 0.030]] [um 0.024] [centred_rows 7 $cut_pitch] [um 0.032] \
    [list [um -0.060] -$pad_half [um 0.060] $pad_half] \
    [list [expr {$offset - $half}] -$pad_half [expr {$offset + $half}] $pad_half]]
  set via_v6 [column_via scc_column_v6 $m6 $v6 $m7 [centred_rows 4 $cut_pitch] [um 0.032] \
    [centred_rows 7 $cut_pitch] [um 0.032] $pad_box $pad_box]
  set v7_rows 4
  set v7_half [expr {($v7_rows - 1) * $cut_pitch / 2 + [um 0.016] + $m8_margin}]
  set v7_box [list -$half -$v7_half $half $v7_half]
  set via_v7 [column_via scc_column_v7 $m7 $v7 $m8 [centred_rows 4 $cut_pitch] [um 0.032] \
    [centred_rows $v7_rows $cut_pitch] [um 0.032] $v7_box $v7_box]

  # pads at the line and every 0.624 um from it into the M8 strap, up to its far edge
  set pads [list $line_y]
  set pad_y [expr {$line_y - $side * $pad_pitch}]
  while {$side > 0 ? $pad_y - $pad_half >= $low : $pad_y + $pad_half <= $high} {
    lappend pads $pad_y
    set pad_y [expr {$pad_y - $side * $pad_pitch}]
  }
  if {[llength $pads] < 3} { fail "grid: [llength $pads] pads in the supply column at $x $line_y" }
  foreach pad_y $pads {
    odb::dbSBox_create $swire $via_v5 $x $pad_y STRIPE
    odb::dbSBox_create $swire $via_v6 $bar_x $pad_y STRIPE
  }
  # the M7 bar from beyond the line's pad to the strap's far edge
  set bar_low [expr {$side > 0 ? $low : $line_y - $pad_half}]
  set bar_high [expr {$side > 0 ? $line_y + $pad_half : $high}]
  odb::dbSBox_create $swire $m7 $bar_x0 $bar_low $bar_x1 $bar_high STRIPE
  # V7 in groups of rows over the strap's height, each group a via of its own
  set first [expr {$low + $m8_margin + [um 0.016]}]
  set rows [expr {int(($high - $low - 2 * $m8_margin - [um 0.032]) / $cut_pitch) + 1}]
  for {set row 0} {$row + $v7_rows <= $rows} {incr row $v7_rows} {
    set centre [expr {$first + round(($row + ($v7_rows - 1) / 2.0) * $cut_pitch)}]
    odb::dbSBox_create $swire $via_v7 $bar_x $centre STRIPE
  }
  incr columns
}
puts "supply columns at the slices' centre lines: $columns"
if {!$columns} { fail "grid: no supply column at the slices' centre lines" }
