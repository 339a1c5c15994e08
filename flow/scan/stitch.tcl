foreach name {scan_chain_ports scan_chain_max async_inputs} {
  if {![info exists $name]} {
    error "$name is not set: source the level's settings first"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains stay within one clock domain, and the tree of one domain is balanced, so no lockup latch is
# inserted. Hold on the shift paths is left to hold repair.

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# The driver of an input pin, looking through buffers and inverters.
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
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
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[scan_flop $inst] || [llength $inputs] != 1} {
      return [list inst $inst]
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# The flop whose D an output alone drives, looking through buffers and inverters.
proc sole_load {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return {}
    }
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[scan_flop $inst]} {
      if {[[$load getMTerm] getName] eq "D"} {
        return $inst
      }
      return {}
    }
    set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return {}
    }
    set iterm [lindex $outputs 0]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pipeline registers on the scan ports take their data input in both modes, so their scan input joins
# their data input and they stay out of the chains.
set pipeline {}
if {[info exists scan_pipeline]} {
  foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    foreach pattern $scan_pipeline {
      if {[string match $pattern [$inst getName]]} {
        [$inst findITerm SI] connect [[$inst findITerm D] getNet]
        dict set pipeline $inst 1
        break
      }
    }
  }
  if {![dict size $pipeline]} {
    error "no scan flop matches the pipeline registers $scan_pipeline"
  }
  puts "scan pipeline: [dict size $pipeline] registers"
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $pipeline $inst]} {
    dict lappend domains [flop_clock $inst] $inst
  }
}

# Synchronizer stages are kept together, first stage ahead of the next, so that the first stage feeds only
# its successor and no chain ends on it.
set first_stages {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set source [source_of [$inst findITerm D]]
    lassign $source kind what
    if {($kind eq "port" && $what in $async_inputs) ||
        ($kind eq "inst" && [scan_flop $what] && [flop_clock $what] ne $clock)} {
      dict set first_stages $inst 1
    }
  }
}
set in_unit {}
set units {}
foreach inst [dict keys $first_stages] {
  set members [list $inst]
  dict set in_unit $inst 1
  set clock [flop_clock $inst]
  set stage $inst
  for {set depth 1} {$depth < 4} {incr depth} {
    set next [sole_load [$stage findITerm QN]]
    if {$next eq "" || [dict exists $in_unit $next] || [dict exists $first_stages $next]
        || [flop_clock $next] ne $clock} break
    set stage $next
    lappend members $stage
    dict set in_unit $stage 1
  }
  dict lappend units $clock $members
}
puts "scan synchronizers: [dict size $first_stages] first stages, each followed by its next stage"
dict for {clock flops} $domains {
  foreach inst $flops {
    if {![dict exists $in_unit $inst]} {
      dict lappend units $clock [list $inst]
    }
  }
}

# The free single flop nearest a placed port, taken out of the list of placed units.
proc take_nearest {list_name block port_name} {
  upvar $list_name placed
  global first_stages
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set pin [$port getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best -1
  set index 0
  foreach entry $placed {
    lassign $entry x y members
    if {[llength $members] == 1 && ![dict exists $first_stages [lindex $members 0]]} {
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $nearest} {
        set best $index
        set nearest $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  set flop [lindex $placed $best 2 0]
  set placed [lreplace $placed $best $best]
  return $flop
}

# chains
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A scan output that the RTL ties low loses its tie, and the tie cell goes once it drives nothing.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set loads [lmap pin [$old getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  if {[llength $loads]} {
    return
  }
  foreach pin [$old getITerms] {
    set inst [$pin getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $pin disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {![llength [$old getITerms]]} {
    odb::dbNet_destroy $old
  }
}

dict for {clock range} $scan_chain_ports {
  if {![dict exists $units $clock]} {
    error "no scan flop is clocked by $clock"
  }
}
dict for {clock list} $units {
  if {![dict exists $scan_chain_ports $clock]} {
    error "[llength $list] scan flops are clocked by $clock, which has no chains"
  }
  lassign [dict get $scan_chain_ports $clock] first last
  set chains [expr {$last - $first + 1}]
  set flops 0
  foreach members $list {
    incr flops [llength $members]
  }
  set per_chain [expr {($flops + $chains - 1) / $chains}]
  if {$per_chain > $scan_chain_max} {
    error "$clock has $flops scan flops, over $scan_chain_max a chain in $chains chains"
  }

  # The first and last flops of each chain are the free flops nearest its scan ports, since the paths to
  # the ports keep a budget of half the functional period even though the chain shifts slowly.
  set placed [lmap members $list { list {*}[centre [lindex $members 0]] $members }]
  set starts {}
  set ends {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set flop [take_nearest placed $block "scan_in\[$chain\]"]
    if {$flop ne ""} {
      dict set starts $chain $flop
    }
    set flop [take_nearest placed $block "scan_out\[$chain\]"]
    if {$flop ne ""} {
      dict set ends $chain $flop
    }
  }

  # The other units are cut into strips of equal flop count from west to east, and each strip is walked
  # in a serpentine from north to south.
  set placed [lsort -integer -index 0 $placed]
  set flops [expr {$flops - [dict size $starts] - [dict size $ends]}]
  set taken 0
  set index 0
  for {set chain $first} {$chain <= $last} {incr chain} {
    set share [expr {($flops * ($chain - $first + 1) + $chains - 1) / $chains}]
    set strip {}
    while {$index < [llength $placed] && $taken < $share} {
      set entry [lindex $placed $index]
      lappend strip $entry
      incr taken [llength [lindex $entry 2]]
      incr index
    }
    if {![llength $strip]} {
      error "chain $chain of $clock is empty"
    }
    set xs [lmap entry $strip { lindex $entry 0 }]
    set ys [lmap entry $strip { lindex $entry 1 }]
    set band [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 10 * $dbu)}]
    set top [tcl::mathfunc::max {*}$ys]
    set keyed [lmap entry $strip {
      lassign $entry x y members
      set row [expr {int(($top - $y) / $band)}]
      list $row [expr {$row % 2 ? -$x : $x}] $members
    }]
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set sequence {}
    if {[dict exists $starts $chain]} {
      lappend sequence [dict get $starts $chain]
    }
    foreach entry $ordered {
      lappend sequence {*}[lindex $entry 2]
    }
    if {[dict exists $ends $chain]} {
      lappend sequence [dict get $ends $chain]
    }
    if {[dict exists $first_stages [lindex $sequence end]]} {
      error "chain $chain would end on synchronizer stage [[lindex $sequence end] getName]"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    foreach inst $sequence {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
      }
      $si connect $previous
      set previous [output_net $block [$inst findITerm QN]]
      incr length
    }
    drive_port $block "scan_out\[$chain\]" $previous
    puts "scan chain $chain: $clock, $length flops"
  }
}
