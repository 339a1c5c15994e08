foreach name {FLOORPLAN_DEF FLOORPLAN_LEFS FLOORPLAN_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set; give FLOORPLAN_DEF, FLOORPLAN_LEFS (technology first) and FLOORPLAN_SETTINGS"
    exit 1
  }
}
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
source $::env(FLOORPLAN_SETTINGS)
set missing {}
foreach name {floorplan_aspect floorplan_aspect_tolerance utilization_max macro_keepout pin_edges
              routing_layer_min routing_layer_max supply_layers macro_layer_max
              scan_chain_ports scan_chain_max async_inputs} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {![info exists channel_max] && ![info exists channel_widths]} {
  lappend missing "channel_max or channel_widths"
}
if {[llength $missing]} {
  puts "FAIL setup: the settings lack [join $missing {, }]"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {ok check text} {
  global failures
  if {$ok} {
    puts "PASS $check: $text"
  } else {
    puts "FAIL $check: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# cell classes
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"
            && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]

# aspect ratio
lassign $die x0 y0 x1 y1
set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
report [expr {abs($aspect / $floorplan_aspect - 1) <= $floorplan_aspect_tolerance}] aspect \
  [format "%.4f for %.2f within %.0f%%, die %s x %s um" $aspect $floorplan_aspect \
    [expr {100 * $floorplan_aspect_tolerance}] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]

# utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
# The core is the extent of the rows, so only the part of a macro inside it counts.
lassign $core x0 y0 x1 y1
set macro_area 0.0
foreach inst $macros {
  lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
  set width [expr {min($x1, $mx1) - max($x0, $mx0)}]
  set height [expr {min($y1, $my1) - max($y0, $my0)}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + double($width) * $height}]
  }
}
set free [expr {double($x1 - $x0) * ($y1 - $y0) - $macro_area}]
set utilization [expr {$cell_area / $free}]
set text [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less macros), at most %.0f%%" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
  [expr {100 * $utilization_max}]]
set ok [expr {$utilization <= $utilization_max}]
if {[info exists utilization_min]} {
  append text [format ", at least %.0f%%" [expr {100 * $utilization_min}]]
  set ok [expr {$ok && $utilization >= $utilization_min}]
}
report $ok utilization $text

# keep-outs
set keepout [expr {round($macro_keepout * $dbu)}]
set halos {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
  lappend halos [list [$inst getName] [list [expr {$mx0 - $keepout}] [expr {$my0 - $keepout}] \
    [expr {$mx1 + $keepout}] [expr {$my1 + $keepout}]]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      lappend intruders "[$inst getName] near [lindex $halo 0]"
    }
  }
}
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      lappend intruders "row [$row getName] near [lindex $halo 0]"
    }
  }
}
report [expr {![llength $intruders]}] keepout \
  "[llength $intruders] cells or rows within $macro_keepout um of a macro [lrange $intruders 0 4]"

# pin sides
# A macro's signal pins must all lie on one edge, and that edge must face rows, not another macro.
proc side_of {pin box} {
  lassign $pin px0 py0 px1 py1
  lassign $box bx0 by0 bx1 by1
  set sides {}
  if {$py0 == $by0} { lappend sides south }
  if {$py1 == $by1} { lappend sides north }
  if {$px0 == $bx0} { lappend sides west }
  if {$px1 == $bx1} { lappend sides east }
  return $sides
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# A level that keeps its rows back from the macros' pin edges (pin_edge_keepout) is looked at that deep.
set facing_keepout [expr {[info exists pin_edge_keepout] ? round(max($macro_keepout, $pin_edge_keepout) * $dbu) : $keepout}]
set facing_depth [expr {$facing_keepout + 2 * $row_height}]
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set found [side_of [box_of [$iterm getBBox]] $box]
    if {[llength $found] != 1} {
      set found inside
    }
    dict incr sides [lindex $found 0]
  }
  set name [$inst getName]
  if {[dict size $sides] != 1 || [dict exists $sides inside]} {
    report 0 pin_side "$name has signal pins on [dict keys $sides]"
    continue
  }
  set side [dict keys $sides]
  lassign $box bx0 by0 bx1 by1
  switch $side {
    south { set strip [list $bx0 [expr {$by0 - $facing_depth}] $bx1 $by0] }
    north { set strip [list $bx0 $by1 $bx1 [expr {$by1 + $facing_depth}]] }
    west { set strip [list [expr {$bx0 - $facing_depth}] $by0 $bx0 $by1] }
    east { set strip [list $bx1 $by0 [expr {$bx1 + $facing_depth}] $by1] }
  }
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_of [$other getBBox]]]} {
      lappend blocked [$other getName]
    }
  }
  lassign $strip sx0 sy0 sx1 sy1
  lassign $die dx0 dy0 dx1 dy1
  set inside [expr {$sx0 >= $dx0 && $sy0 >= $dy0 && $sx1 <= $dx1 && $sy1 <= $dy1}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps $strip [box_of [$row getBBox]]]} {
      incr rows
    }
  }
  report [expr {$inside && ![llength $blocked] && $rows}] macro_orientation \
    "$name [$inst getOrient], pins on its $side edge face [expr {$rows ? "$rows rows" : "no rows"}][expr {[llength $blocked] ? ", and $blocked" : ""}][expr {$inside ? "" : ", and the die edge"}]"
}

# top pins
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge {}
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [box_of [[lindex $pins 0] getBBox]]
  set sides [side_of $box $die]
  if {$edge eq "" || $edge ni $sides} {
    lappend wrong "$name on [expr {[llength $sides] ? $sides : "no edge"}] for [expr {$edge eq "" ? "none" : $edge}]"
  }
  incr count
}
report [expr {![llength $wrong]}] pin_edges "$count signal ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# routing layers
set low [layer_number $routing_layer_min]
set high [layer_number $routing_layer_max]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $high} {
        lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set masters {}
foreach inst $macros {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set top 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  if {$top > [layer_number $macro_layer_max]} {
    lappend wrong "$name uses layers up to level $top"
  }
}

# Signal wiring, where there is any, is read from the NETS section of the DEF.
set def [open $::env(FLOORPLAN_DEF)]
set section {}
set routed 0
while {[gets $def line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS)\s} $line -> section]} continue
  if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
    set section {}
    continue
  }
  if {$section eq "NETS"} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      incr routed
      set level [layer_number $layer]
      if {$level < $low - 1 || $level > $high} {
        lappend wrong "signal wire on $layer"
      }
    }
  }
}
close $def
set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $supply $layer]} {
    lappend wrong "no supply strap on $layer"
  }
}
report [expr {![llength $wrong]}] routing_layers \
  "signals $routing_layer_min to $routing_layer_max ($routed wire segments), macros to $macro_layer_max, supply on [lsort [dict keys $supply]] [lrange $wrong 0 4]"

# channels
# Macros that share a band of rows and have no macro between them leave a channel.
set channels {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] ax0 ay0 ax1 ay1
  set nearest {}
  foreach other $macros {
    lassign [box_of [$other getBBox]] bx0 by0 bx1 by1
    if {$other eq $inst || $bx0 < $ax1 || $by1 <= $ay0 || $by0 >= $ay1} continue
    if {$nearest eq "" || $bx0 < [lindex $nearest 0]} {
      set nearest [list $bx0 $by0 $by1]
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] > $ax1} {
    lassign $nearest bx0 by0 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    set kept {}
    foreach channel $channels {
      lassign $channel cx0 cx1 cy0 cy1
      if {$cx0 == $ax1 && $cx1 == $bx0 && $cy0 <= $high + 2 * $keepout && $cy1 >= $low - 2 * $keepout} {
        set low [expr {min($low, $cy0)}]
        set high [expr {max($high, $cy1)}]
      } else {
        lappend kept $channel
      }
    }
    set channels [concat $kept [list [list $ax1 $bx0 $low $high]]]
  }
}
# Macros that abut leave no channel, and macros stacked beside one channel share it, with or without
# a gap of up to two keepouts between them; the rows of slices across the top's spine do not.
set channels [lsort -integer -index 0 $channels]
set widths [lmap channel $channels { um [expr {[lindex $channel 1] - [lindex $channel 0]}] }]
if {[info exists channel_widths]} {
  set ok [expr {[llength $widths] == [llength $channel_widths]}]
  foreach width $widths expected $channel_widths {
    if {$ok && abs($width - $expected) > 0.1} {
      set ok 0
    }
  }
  report $ok channels "widths $widths um, designed $channel_widths um"
} else {
  set ok 1
  foreach width $widths {
    if {$width > $channel_max} {
      set ok 0
    }
  }
  set filled {}
  foreach channel $channels {
    lassign $channel cx0 cx1 cy0 cy1
    foreach row [$block getRows] {
      if {[overlaps [list $cx0 $cy0 $cx1 $cy1] [box_of [$row getBBox]]]} {
        lappend filled [$row getName]
      }
    }
  }
  report [expr {$ok && ![llength $filled]}] channels \
    "widths $widths um, at most $channel_max um, [llength $filled] rows in them"
}

# The north pins stand above the channel nearest the die's centre.
if {[dict exists $pin_edges north] && [llength $channels]} {
  lassign $die dx0 dy0 dx1 dy1
  set middle [expr {($dx0 + $dx1) / 2.0}]
  set nearest [lindex [lsort -real -index 0 [lmap channel $channels {
    list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2.0 - $middle)}] {*}$channel
  }]] 0]
  set xs {}
  foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || "north" ni [side_of [box_of [$bpin getBBox]] $die]} continue
    lassign [box_of [$bpin getBBox]] px0 py0 px1 py1
    lappend xs [expr {($px0 + $px1) / 2}]
  }
  if {[llength $xs]} {
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set centre [expr {($low_x + $high_x) / 2.0}]
    report [expr {$centre >= [lindex $nearest 1] && $centre <= [lindex $nearest 2]}] north_pins \
      "span [um $low_x] to [um $high_x] um over the channel at [um [lindex $nearest 1]] to [um [lindex $nearest 2]] um"
  } else {
    report 0 north_pins "no pin on the north edge"
  }
}

# scan chains
proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc single_path {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {$inputs == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return {}
}

# The input pins, flop pins and ports that a net reaches, looking through buffers and inverters.
proc reached {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [single_path $inst]
    if {![scan_flop $inst] && ![[$inst getMaster] isBlock] && $output ne ""} {
      lappend found {*}[reached [$output getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# The port that clocks a flop, through the clock tree and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return {}
    }
    set iterm $next
  }
  return {}
}

proc first_stage {inst clock} {
  global async_inputs
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $async_inputs}]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[scan_flop $driver]} {
      return [expr {[clock_port [$driver findITerm CLK]] ne $clock}]
    }
    set inputs [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set iterm [lindex $inputs 0]
  }
  return 0
}

# registers that stand between a port and a slice's chain, taken as part of that chain
proc pipeline_flop {inst} {
  global scan_pipeline
  if {![info exists scan_pipeline] || ![scan_flop $inst]} {
    return 0
  }
  foreach pattern $scan_pipeline {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ports a net reaches, through buffers, inverters and pipeline registers
proc output_ports {net} {
  set ports {}
  foreach entry [reached $net] {
    lassign $entry kind what
    if {$kind eq "port"} {
      lappend ports $what
    } elseif {[pipeline_flop [$what getInst]] && [[$what getMTerm] getName] eq "D"} {
      lappend ports {*}[output_ports [[[$what getInst] findITerm QN] getNet]]
    }
  }
  return $ports
}

# The port that drives an input pin, looking through port buffers and pipeline registers.
proc input_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [pipeline_flop $driver]} {
      set iterm [$driver findITerm D]
      continue
    }
    if {$driver eq "" || [single_path $driver] eq ""} {
      return {}
    }
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set iterm $other
      }
    }
  }
  return {}
}

set on_chain {}
set problems {}
set lengths {}
dict for {clock range} $scan_chain_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last_flop {}
    set ended 0
    while {!$ended} {
      set loads [lmap entry [reached $net] {
        lassign $entry kind what
        if {$kind eq "port" ? [string match scan_out* $what] : [[$what getMTerm] getName] eq "SI"} {
          set entry
        } else continue
      }]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind what
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at $what"
        }
        set ended 1
        continue
      }
      set inst [$what getInst]
      if {[dict exists $on_chain $inst]} {
        lappend problems "chain $chain meets [$inst getName] again"
        break
      }
      dict set on_chain $inst $chain
      set source [clock_port [$inst findITerm CLK]]
      if {$source ne $clock} {
        lappend problems "chain $chain of $clock holds [$inst getName] clocked from [expr {$source eq "" ? "nothing" : $source}]"
      }
      set last_flop $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$ended && $last_flop ne "" && [first_stage $last_flop $clock]} {
      lappend problems "chain $chain ends on synchronizer first stage [$last_flop getName]"
    }
    if {$length > $scan_chain_max} {
      lappend problems "chain $chain holds $length flops"
    }
    lappend lengths $length
  }
}
set orphans 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $on_chain $inst] && ![pipeline_flop $inst]} {
    incr orphans
  }
}
if {$orphans} {
  lappend problems "$orphans scan flops on no chain"
}

# Chains below the top's own pass through the slices: chain 8s+c is chain c of slice s.
set through 0
foreach inst $macros {
  if {![regexp {(\d+)$} [$inst getName] -> slice] || [$inst findITerm scan_in\[0\]] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> way bit]} continue
    set expected "scan_$way\[[expr {8 * $slice + $bit}]\]"
    if {$way eq "in"} {
      set ports [list [input_port $iterm]]
    } else {
      set ports [output_ports [$iterm getNet]]
    }
    if {$expected ni $ports} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
    incr through
  }
}
set summary "[llength $lengths] chains"
if {[llength $lengths]} {
  append summary ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $scan_chain_max"
}
if {$through} {
  append summary ", [expr {$through / 2}] passing through slices"
}
report [expr {![llength $problems]}] scan_chains "$summary [lrange $problems 0 4]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
