# VDD bumps stand on a lattice of bump_pitch centred on the die, and VSS bumps on the same lattice moved
# by half a pitch in both directions. Each bump feeds the grid at points along every M9 strap of its net
# under its pad, so the pad's extent is modelled rather than a single point.
proc write_power_sources {path} {
  global bump_pitch bump_pad bump_point_step
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / $dbu}]
  set die_y0 [expr {[$die yMin] / $dbu}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set die_y1 [expr {[$die yMax] / $dbu}]
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set middle_y [expr {($die_y0 + $die_y1) / 2}]
  set half [expr {$bump_pad / 2}]

  set out [open $path w]
  puts $out {[power]}
  foreach net_name {VDD VSS} shift {0.0 0.5} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no supply net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
        }
      }
    }
    if {![llength $straps]} {
      fail "$net_name has no M9 strap"
    }

    set first_x [expr {$middle_x + (ceil(($die_x0 - $middle_x) / $bump_pitch - $shift) + $shift) * $bump_pitch}]
    set first_y [expr {$middle_y + (ceil(($die_y0 - $middle_y) / $bump_pitch - $shift) + $shift) * $bump_pitch}]
    set points {}
    set bumps 0
    for {set x $first_x} {$x <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
      for {set y $first_y} {$y <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
        set fed 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          set centre [expr {($x0 + $x1) / 2}]
          if {$centre < $x - $half || $centre > $x + $half} continue
          set low [expr {max($y - $half, $y0)}]
          set high [expr {min($y + $half, $y1)}]
          for {set point $low} {$point <= $high} {set point [expr {$point + $bump_point_step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point]
            set fed 1
          }
        }
        incr bumps $fed
      }
    }
    puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
    puts "power sources: $net_name $bumps bumps, [llength $points] points"
  }
  close $out
}
