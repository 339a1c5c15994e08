proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# combinational cells between the given pins and the nearest registers, walked forward or backward
proc logic_cone {start_pins direction} {
  set cone [dict create]
  set pins $start_pins
  while {[llength $pins]} {
    set next {}
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[is_register $inst] || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach pin [$inst getITerms] {
          if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} { lappend next $pin }
        }
      }
    }
    set pins $next
  }
  dict keys $cone
}

# channel column between the facing pin edges of two macros, less the halo
proc channel_box {west_pattern east_pattern} {
  set west [lindex [lmap inst [macro_instances] { if {[string match $west_pattern [$inst getName]]} { set inst } else continue }] 0]
  set east [lindex [lmap inst [macro_instances] { if {[string match $east_pattern [$inst getName]]} { set inst } else continue }] 0]
  set core [[block] getCoreArea]
  set halo [expr {round($::macro_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  list [expr {[[$west getBBox] xMax] + $halo}] [$core yMin] [expr {[[$east getBBox] xMin] - $halo}] [$core yMax]
}

# rule channels
# Each way's syndrome trees and key compare are fenced into the channel that its macros face. Only
# the write data, key, address and the way's registered results then cross the channel's mouth, and no
# other logic takes the channel's tracks. Cells that both ways share stay outside, as does the hash
# that drives the macro addresses.
set way_cells {}
foreach way {0 1} {
  set pattern "g_way*${way}*.way.*"
  set starts {}
  foreach inst [[block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend starts forward $pin } }
    } elseif {[[$inst getMaster] isSequential]} {
      foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { lappend starts backward $pin } }
      lappend starts register $inst
    }
  }
  set cone [dict create]
  foreach {kind item} $starts {
    if {$kind eq "register"} { dict set cone $item 1; continue }
    foreach inst [logic_cone [list $item] $kind] { dict set cone $inst 1 }
  }
  dict set way_cells $way $cone
}

set shared {}
dict for {inst flag} [dict get $way_cells 0] {
  if {[dict exists [dict get $way_cells 1] $inst]} { lappend shared $inst }
}

set channels [dict create 0 [channel_box {g_way*0*.way.ram_a.ram} {g_way*0*.way.ram_b_low.ram}] \
                          1 [channel_box {g_way*1*.way.ram_b_low.ram} {g_way*1*.way.ram_a.ram}]]
set region_text {}
foreach way {0 1} {
  set region [odb::dbRegion_create [block] "way${way}_channel"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $channels $way]
  set group [odb::dbGroup_create $region "way${way}_logic"]
  set area 0.0
  set members {}
  dict for {inst flag} [dict get $way_cells $way] {
    if {$inst in $shared} continue
    $group addInst $inst
    set area [expr {$area + [master_area [$inst getMaster]]}]
    lappend members $inst
  }
  set count [llength $members]
  lassign [dict get $channels $way] x0 y0 x1 y1
  set box_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  lappend region_text [format "way %d  %5d cells %7.1f um2 in %7.1f um2 (%.0f %%)" $way $count $area $box_area [expr {100 * $area / $box_area}]]
}
lappend region_text "shared by both ways: [llength $shared] cells, left unfenced"
write_report regions.rpt [join $region_text "\n"]
