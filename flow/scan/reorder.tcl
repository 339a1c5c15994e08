foreach name {scan_chain_ports scan_chain_max async_inputs} {
  if {![info exists $name]} {
    fail "$name is not set: source the level's settings first"
  }
}

# Neighbours on one clock leaf share their clock path up to the leaf, so their shift path sees neither
# skew nor the derate of a branch of its own. Stitched by location alone, about two of three neighbours
# hang on different leaves, and those pairs take nearly all the hold buffers of the shift paths. The
# flops of each domain are therefore walked leaf by leaf in the order of the tree, so that a change of
# leaf mostly falls between sibling leaves. The first and last flop of each chain, chosen next to the
# scan ports at stitching, stay in place.

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc single_input {inst} {
  set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return {}
}

# driver of a net through buffers and inverters, as "port NAME", "flop INST" or "cell INST"
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [list flop $inst]
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return [list cell $inst]
    }
    set net [$input getNet]
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffer that served a scan input alone drives nothing once the input moves, so it goes, and so do
# the buffers ahead of it that are left without a load.
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq ""} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    set net $next
  }
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    fail "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_buffers_removed 0

# chains as stitched
set successor {}
set heads {}
set linked 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lassign [source_of [[$inst findITerm SI] getNet]] kind what
  if {$kind eq "flop"} {
    if {[dict exists $successor $what]} {
      fail "[$what getName] shifts into two scan flops"
    }
    dict set successor $what $inst
    incr linked
  } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $what -> chain]} {
    dict set heads $chain $inst
  }
}

set chains {}
set chain_clock {}
set on_chains 0
dict for {clock range} $scan_chain_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    if {![dict exists $heads $chain]} {
      fail "no scan flop shifts from scan_in\[$chain\]"
    }
    set members [list [dict get $heads $chain]]
    while {[dict exists $successor [lindex $members end]]} {
      lappend members [dict get $successor [lindex $members end]]
      if {[llength $members] > $scan_chain_max} {
        fail "chain $chain runs past $scan_chain_max flops"
      }
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind tail
    if {$kind ne "flop" || $tail ne [lindex $members end]} {
      fail "chain $chain ends on [[lindex $members end] getName], which does not drive scan_out\[$chain\]"
    }
    if {[llength $members] < 2} {
      fail "chain $chain holds [llength $members] flops"
    }
    foreach inst $members {
      if {[flop_clock $inst] ne $clock} {
        fail "[$inst getName] on chain $chain is not clocked by $clock"
      }
    }
    dict set chains $chain $members
    dict set chain_clock $chain $clock
    incr on_chains [llength $members]
  }
}
if {$on_chains != $linked + [dict size $chains]} {
  fail "[expr {$linked + [dict size $chains] - $on_chains}] linked scan flops lie on no chain of this level"
}

# synchronizer units
# A first stage stays ahead of the stages that it feeds, as stitched, so that it shifts into its own
# successor only and no chain ends on it.
set unit_of {}
dict for {chain members} $chains {
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    lassign [source_of [[$inst findITerm D] getNet]] kind what
    if {!(($kind eq "port" && $what in $async_inputs) ||
          ($kind eq "flop" && [flop_clock $what] ne [flop_clock $inst]))} continue
    set unit [list $inst]
    while {[llength $unit] < 4 && $index + 1 < [llength $members]} {
      set next [lindex $members [expr {$index + 1}]]
      lassign [source_of [[$next findITerm D] getNet]] kind what
      if {$kind ne "flop" || $what ne [lindex $unit end]} break
      lappend unit $next
      incr index
    }
    foreach member $unit {
      dict set unit_of $member $unit
    }
  }
}

# leaf order of a tree
# Each net's own flops form one group, and its groups and subtrees are taken nearest first from where
# the walk stands.
proc tree_node {inst} {
  expr {![scan_flop $inst] && ![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]}
}

proc measure_tree {net} {
  global tree_flops tree_children tree_sum
  set flops {}
  set children {}
  set x 0
  set y 0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[scan_flop $inst] && [[$load getMTerm] getName] eq "CLK"} {
      if {[dict exists $::movable $inst]} {
        lappend flops $inst
        lassign [location $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        incr count
      }
    } elseif {[tree_node $inst]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set child [$output getNet]
        measure_tree $child
        lassign $tree_sum($child) child_x child_y child_count
        if {$child_count} {
          lappend children $child
          incr x $child_x
          incr y $child_y
          incr count $child_count
        }
      }
    }
  }
  set tree_flops($net) $flops
  set tree_children($net) $children
  set tree_sum($net) [list $x $y $count]
}

proc nearest_first {items position} {
  set best -1
  set index 0
  foreach item $items {
    set gap [distance [lindex $item 0] $position]
    if {$best < 0 || $gap < $nearest} {
      set best $index
      set nearest $gap
    }
    incr index
  }
  return $best
}

proc walk_tree {net} {
  global tree_flops tree_children tree_sum walk_position walk_order
  set items {}
  if {[llength $tree_flops($net)]} {
    set points [lmap inst $tree_flops($net) { location $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend items [list [list $x $y] group $net]
  }
  foreach child $tree_children($net) {
    lassign $tree_sum($child) x y count
    lappend items [list [list [expr {$x / $count}] [expr {$y / $count}]] tree $child]
  }
  while {[llength $items]} {
    set index [nearest_first $items $walk_position]
    lassign [lindex $items $index] point kind what
    set items [lreplace $items $index $index]
    if {$kind eq "tree"} {
      walk_tree $what
      continue
    }
    set flops [lmap inst $tree_flops($what) { list [location $inst] $inst }]
    while {[llength $flops]} {
      set index [nearest_first $flops $walk_position]
      lassign [lindex $flops $index] walk_position inst
      set flops [lreplace $flops $index $index]
      lappend walk_order $inst
    }
  }
}

proc path_length {sequence} {
  set length 0
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    incr length [distance [location [lindex $sequence [expr {$index - 1}]]] [location [lindex $sequence $index]]]
  }
  return $length
}

proc leaf_changes {sequence} {
  set changes 0
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    if {[leaf_of [lindex $sequence [expr {$index - 1}]]] ne [leaf_of [lindex $sequence $index]]} {
      incr changes
    }
  }
  return $changes
}

# new order by domain
set report [list [format "%-6s %-9s %7s %7s %9s %9s %10s %10s" chain clock before after "leaves" "leaves" "wire um" "wire um"]]
lappend report [format "%-6s %-9s %7s %7s %9s %9s %10s %10s" "" "" flops flops before after before after]
set new_chains {}
dict for {clock range} $scan_chain_ports {
  lassign $range first last
  set domain_chains {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend domain_chains $chain
  }

  # interior flops, the chain ends kept
  set movable {}
  foreach chain $domain_chains {
    set members [dict get $chains $chain]
    foreach inst [lrange $members 1 end-1] {
      dict set movable $inst 1
    }
    foreach inst [list [lindex $members 0] [lindex $members end]] {
      if {[dict exists $unit_of $inst] && [llength [dict get $unit_of $inst]] > 1} {
        fail "chain $chain ends on synchronizer stage [$inst getName]"
      }
    }
  }

  # walk from the first chain's first flop
  set root [$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    fail "clock $clock has no source port in the layout"
  }
  array unset tree_flops
  array unset tree_children
  array unset tree_sum
  measure_tree [$root getNet]
  set walk_position [location [lindex [dict get $chains $first] 0]]
  set walk_order {}
  walk_tree [$root getNet]
  if {[llength $walk_order] != [dict size $movable]} {
    fail "the $clock tree reaches [llength $walk_order] of [dict size $movable] chain flops"
  }

  # units stay whole where their first stage falls
  set sequence {}
  foreach inst $walk_order {
    if {![dict exists $unit_of $inst]} {
      lappend sequence [list $inst]
    } elseif {[lindex [dict get $unit_of $inst] 0] eq $inst} {
      lappend sequence [dict get $unit_of $inst]
    }
  }

  # Segments of equal flop count follow the walk, and each goes to the free chain whose ends lie
  # nearest, turned to the shorter way round.
  set chain_count [llength $domain_chains]
  set total [dict size $movable]
  set segments {}
  set taken 0
  set index 0
  for {set part 1} {$part <= $chain_count} {incr part} {
    set share [expr {($total * $part + $chain_count - 1) / $chain_count}]
    set segment {}
    while {$index < [llength $sequence] && $taken < $share} {
      set unit [lindex $sequence $index]
      lappend segment $unit
      incr taken [llength $unit]
      incr index
    }
    if {![llength $segment]} {
      fail "a segment of $clock is empty"
    }
    lappend segments $segment
  }

  set pairs {}
  set segments [lmap segment $segments { list [concat {*}$segment] $segment }]
  foreach chain $domain_chains {
    set members [dict get $chains $chain]
    set head [location [lindex $members 0]]
    set tail [location [lindex $members end]]
    set part 0
    foreach entry $segments {
      set segment [lindex $entry 0]
      set forward [expr {[distance $head [location [lindex $segment 0]]] + [distance [location [lindex $segment end]] $tail]}]
      set backward [expr {[distance $head [location [lindex $segment end]]] + [distance [location [lindex $segment 0]] $tail]}]
      lappend pairs [list [expr {min($forward, $backward)}] $chain $part [expr {$backward < $forward}]]
      incr part
    }
  }
  set used_chains {}
  set used_parts {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost chain part turned
    if {[dict exists $used_chains $chain] || [dict exists $used_parts $part]} continue
    dict set used_chains $chain 1
    dict set used_parts $part 1
    lassign [lindex $segments $part] segment units
    if {$turned} {
      # turned unit by unit, so that a first stage still leads its unit
      set segment [concat {*}[lreverse $units]]
    }
    set members [dict get $chains $chain]
    dict set new_chains $chain [concat [list [lindex $members 0]] $segment [list [lindex $members end]]]
  }
}

# reconnection
# Only scan inputs move. The chain ends keep their ports, so a scan input now hangs on the QN net of its
# new predecessor, and repair buffers that served the old link alone are removed.
set moved 0
dict for {chain members} $new_chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set net [output_net [lindex $members [expr {$index - 1}]]]
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net eq $net} continue
    $si disconnect
    $si connect $net
    drop_unloaded $old_net
    incr moved
  }
}

# checks
set seen {}
dict for {chain members} $new_chains {
  if {[llength $members] > $scan_chain_max} {
    fail "chain $chain takes [llength $members] flops, over $scan_chain_max"
  }
  foreach inst $members {
    if {[dict exists $seen $inst]} {
      fail "[$inst getName] lies on two chains"
    }
    dict set seen $inst 1
  }
  set previous [list port "scan_in\[$chain\]"]
  foreach inst $members {
    if {[source_of [[$inst findITerm SI] getNet]] ne $previous} {
      fail "[$inst getName] on chain $chain does not shift from its predecessor"
    }
    set previous [list flop $inst]
  }
  lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind tail
  if {$kind ne "flop" || $tail ne [lindex $members end]} {
    fail "scan_out\[$chain\] is not driven by the last flop of its chain"
  }
}
if {[dict size $seen] != $on_chains} {
  fail "[dict size $seen] flops on the reordered chains against $on_chains before"
}

# report
set totals {0 0 0 0 0 0}
foreach chain [lsort -integer [dict keys $new_chains]] {
  set members [dict get $new_chains $chain]
  set old [dict get $chains $chain]
  set row [list [llength $old] [llength $members] [leaf_changes $old] [leaf_changes $members] [path_length $old] [path_length $members]]
  lappend report [format "%-6s %-9s %7d %7d %9d %9d %10.1f %10.1f" $chain [dict get $chain_clock $chain] \
    {*}[lrange $row 0 3] [expr {double([lindex $row 4]) / $dbu}] [expr {double([lindex $row 5]) / $dbu}]]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
}
lappend report [format "%-6s %-9s %7d %7d %9d %9d %10.1f %10.1f" all "" {*}[lrange $totals 0 3] \
  [expr {double([lindex $totals 4]) / $dbu}] [expr {double([lindex $totals 5]) / $dbu}]]
set units [llength [lsort -unique [lmap {inst unit} $unit_of { if {[llength $unit] > 1} { set unit } else continue }]]]
lappend report "" "synchronizer units kept whole: $units" "scan inputs moved: $moved" "buffers removed with their old links: $scan_buffers_removed"
write_report scan_order.rpt [join $report "\n"]
