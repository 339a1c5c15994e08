foreach name {LAYOUT_DEF LAYOUT_LEFS LAYOUT_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set; give LAYOUT_DEF, LAYOUT_LEFS (technology first) and LAYOUT_SETTINGS"
    exit 1
  }
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(LAYOUT_SETTINGS)
if {![info exists utilization_max]} {
  puts "FAIL setup: the settings lack utilization_max"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: no design in $::env(LAYOUT_DEF)"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# core, as the extent of the rows
set rows [$block getRows]
if {![llength $rows]} {
  puts "FAIL utilization: the layout has no rows, so it has no core"
  exit 1
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# cells and macros
# Taps, endcaps, fill and decaps are physical cells and stay out of the cell area.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min($core_x1, [$box xMax]) - max($core_x0, [$box xMin])}]
    set height [expr {min($core_y1, [$box yMax]) - max($core_y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                            ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
if {!$cell_count} {
  puts "FAIL utilization: the layout holds no standard cells"
  exit 1
}

set free [expr {$core_area - $macro_area}]
if {$free <= 0} {
  puts "FAIL utilization: the macros cover the whole core"
  exit 1
}
set utilization [expr {$cell_area / $free}]
set text [format "%.2f%% (%.1f um2 in %d cells over %.1f um2 of core less %.1f um2 in %d macros), at most %.1f%%" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] $cell_count [expr {$core_area / $dbu / $dbu}] \
  [expr {$macro_area / $dbu / $dbu}] $macro_count [expr {100 * $utilization_max}]]
set ok [expr {$utilization <= $utilization_max}]
if {[info exists utilization_min]} {
  append text [format ", at least %.1f%%" [expr {100 * $utilization_min}]]
  set ok [expr {$ok && $utilization >= $utilization_min}]
}
if {!$ok} {
  puts "FAIL utilization: $text"
  exit 1
}
puts "PASS utilization: $text"
