set faults {}
set lines {}
set listing {}

proc fault {message} {
  lappend ::faults $message
  puts "clock latency: $message"
}

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc require_file {kind path} {
  if {![file isfile $path] || [file size $path] == 0} { error "$kind $path is missing or empty" }
}

proc line {args} {
  lappend ::lines [join $args ""]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc plural {count word} {
  expr {$count == 1 ? "$count $word" : "$count ${word}s"}
}

# early and late arrival of the rising clock edge at a pin, whichever way the pin switches
proc arrival {clock pin} {
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) "
  foreach row [split $text "\n"] {
    if {![string match "$head*" $row]} continue
    foreach {edge times} [string range $row [string length $head] end] {
      if {[scan $times {%f:%f} early late] == 2} { return [list $early $late] }
    }
  }
  return {}
}

proc middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# last trunk cell on a path from the port, the arrival at its output and its place on the path
proc leave_trunk {chain} {
  upvar #0 trunk trunk nodes nodes port_times port_times
  set last ""
  foreach name $chain {
    if {![dict exists $trunk $name]} break
    set last $name
  }
  if {$last eq ""} { return [list "" [middle $port_times] -1] }
  list $last [middle [dict get $nodes $last out]] [lsearch -exact $chain $last]
}

# report, listing and verdict
proc finish {} {
  global report lines listing faults level corner

  set verdict [expr {[llength $faults] ?
    "FAIL clock latency $level $corner: [plural [llength $faults] fault]" : "PASS clock latency $level $corner"}]
  set channel [open $report w]
  foreach row $lines { puts $channel $row }
  puts $channel ""
  foreach row $faults { puts $channel "fault: $row" }
  if {[llength $faults]} { puts $channel "" }
  puts $channel $verdict
  close $channel

  set channel [open [file rootname $report].nodes w]
  foreach row $listing { puts $channel $row }
  close $channel

  puts $verdict
  exit [expr {[llength $faults] ? 1 : 0}]
}

# settings
set report [setting CLOCK_REPORT clock_latency.rpt]
set level [setting CLOCK_LEVEL unset]
set corner [setting CLOCK_CORNER unset]
file mkdir [file dirname $report]
file delete -force $report [file rootname $report].nodes

# The estimate switch times a database before routing on placement estimates, to compare clock
# trees of a study. Such a run never passes, because its wires are not extracted.
set estimates [expr {[setting CLOCK_ESTIMATES 0] eq "1"}]
set required {CLOCK_LEVEL CLOCK_CORNER CLOCK_DB CLOCK_SDC}
if {!$estimates} { lappend required CLOCK_SPEF }
foreach name $required {
  if {[setting $name] eq ""} { fault "$name is not set" }
}
if {[llength $faults]} finish

set status [catch {
  switch $level {
    slice { source flow/scc_slice/setup.tcl }
    top { source flow/scc/setup.tcl }
    default { error "level $level is neither slice nor top" }
  }
  switch $corner {
    slow { set liberty_corner SS }
    fast { set liberty_corner FF }
    default { error "corner $corner is neither slow nor fast" }
  }
  set database $::env(CLOCK_DB)
  set parasitics [expr {$estimates ? "" : $::env(CLOCK_SPEF)}]
  set constraints $::env(CLOCK_SDC)
  set libraries [concat [cell_libs $liberty_corner] [macro_libs]]
  if {$level eq "top"} {
    set slice_view [file join $slice_views scc_slice_$corner.lib]
    lappend libraries $slice_view
  }
  foreach path [concat [list $database $constraints] $parasitics $libraries] { require_file input $path }

  # layout
  # A DEF is read on the kit's views, which serves a small case without a database.
  if {[file extension $database] eq ".def"} {
    read_physical_libraries
    read_def $database
  } else {
    read_db $database
  }
  set design [[block] getName]

  # one corner a session, so that every arrival is of that corner
  define_corners $corner
  foreach path $libraries { read_liberty $path }
  if {[llength [get_libs *]] < [llength $libraries]} {
    error "[llength [get_libs *]] libraries were read from [llength $libraries] files"
  }

  # constraints with the tree built
  # The slices' test pins held by case analysis draw one warning (STA-3793) at the first timing
  # update, so the constraints are read and timed once before the read that is checked.
  tee -quiet -variable text [list read_sdc $constraints]
  tee -quiet -variable text {worst_slack -max}
  set ::clock_tree_built 1
  tee -quiet -variable text [list read_sdc $constraints]
  foreach row [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}] { fault "constraints: [string trim $row]" }
  set_propagated_clock [all_clocks]

  # parasitics
  if {$estimates} {
    set_wire_estimates
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    fault "placement estimates, not extracted parasitics: a study figure only"
  } else {
    tee -quiet -variable text [list read_spef $parasitics]
    foreach row [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}] { fault "parasitics: [string trim $row]" }
  }

  # drivers of nets without parasitics
  set unannotated {}
  if {!$estimates} {
    tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
    foreach row [split $text "\n"] {
      set name [string trim $row]
      if {$name eq "" || [string match "Found *" $name]} continue
      dict set unannotated $name 1
    }
  }

  line "Clock latency, $design, corner $corner ($liberty_corner)"
  line ""
  line "database     $database"
  line "parasitics   [expr {$estimates ? "placement estimates" : $parasitics}]"
  line "constraints  $constraints"
  if {$level eq "top"} { line "slice view   $slice_view" }
  line ""
  line "Arrivals in ps are midway between the early and the late arrival of the rising clock edge."

  foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set source [get_property [get_clocks $clock] sources]
    if {![llength $source]} {
      fault "$clock has no source port"
      continue
    }
    set port [get_full_name [lindex $source 0]]

    # walk the tree from the port
    # Each node is a cell that passes the clock on: buffers, inverters, clock gates, other logic.
    set nodes {}
    set sinks {}
    set queue [list [list $port [lindex $source 0] ""]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry driver_name driver parent
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net]} {
        fault "$clock: $driver_name drives no net"
        continue
      }
      if {[dict exists $unannotated $driver_name]} { fault "$clock: net [get_full_name $net] from $driver_name has no parasitics" }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        set cell [get_property $load instance]
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set master_name [$master getName]
        lassign [$inst getLocation] x y
        set record [dict create name $name pin $load_name parent $parent master $master_name \
          x [microns $x] y [microns $y] group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]]
        if {[$master isBlock]} {
          dict set record kind [expr {$master_name eq "scc_slice" ? "slice" : "sram"}]
          lappend sinks $record
          continue
        }
        if {[string match ICG* $master_name]} {
          dict set record kind gate
        } elseif {[$master isSequential]} {
          dict set record kind [expr {[get_property $load is_register_clock] ? "flop" : "data pin"}]
          lappend sinks $record
          continue
        } elseif {[get_property [get_property $cell liberty_cell] is_buffer]} {
          dict set record kind buffer
        } elseif {[get_property [get_property $cell liberty_cell] is_inverter]} {
          dict set record kind inverter
        } else {
          dict set record kind logic
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
          fault "$clock: $name passes the clock on through [llength $output] outputs"
          continue
        }
        dict set record output [get_full_name $output]
        dict set nodes $name $record
        lappend queue [list [get_full_name $output] $output $name]
      }
    }
    if {![llength $sinks]} {
      fault "$clock reaches no sink from $port"
      continue
    }

    # arrivals
    dict for {name record} $nodes {
      foreach side {pin output} key {in out} {
        set times [arrival $clock [get_pins [dict get $record $side]]]
        if {![llength $times]} {
          fault "$clock: [dict get $record $side] has no arrival"
          set times {0 0}
        }
        dict set nodes $name $key $times
      }
      set parent [dict get $record parent]
      dict set nodes $name level [expr {$parent eq "" ? 1 : [dict get $nodes $parent level] + 1}]
      dict set nodes $name fanout 0
    }
    dict for {name record} $nodes {
      set parent [dict get $record parent]
      if {$parent ne ""} { dict set nodes $parent fanout [expr {[dict get $nodes $parent fanout] + 1}] }
    }
    set reached {}
    foreach record $sinks { dict set reached [dict get $record pin] 1 }
    set timed {}
    foreach record $sinks {
      set times [arrival $clock [get_pins [dict get $record pin]]]
      if {![llength $times]} {
        fault "$clock: sink [dict get $record pin] cannot be timed"
        continue
      }
      set parent [dict get $record parent]
      if {$parent ne ""} { dict set nodes $parent fanout [expr {[dict get $nodes $parent fanout] + 1}] }
      dict set record at $times
      lappend timed $record
    }
    set sinks $timed

    # registers that the walk did not reach
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[dict exists $reached [get_full_name $pin]]} continue
      incr unreached
      if {$unreached <= 10} { fault "$clock: [get_full_name $pin] is clocked but is not on the tree from $port" }
    }
    if {$unreached > 10} { fault "$clock: [expr {$unreached - 10}] more clock pins are not on the tree from $port" }
    foreach record $sinks {
      if {[dict get $record kind] eq "data pin"} { fault "$clock reaches the data pin [dict get $record pin]" }
    }

    # path of each sink: stages, cell and wire delay, gates, fanout-one buffers
    set port_times [arrival $clock [lindex $source 0]]
    if {![llength $port_times]} {
      fault "$clock: port $port has no arrival"
      set port_times {0 0}
    }
    set paths {}
    foreach record $sinks {
      set chain {}
      for {set name [dict get $record parent]} {$name ne ""} {set name [dict get $nodes $name parent]} {
        set chain [linsert $chain 0 $name]
      }
      set cells 0.0
      set gates 0.0
      set padding 0.0
      set buffers 0
      set gate_count 0
      set single 0
      foreach name $chain {
        set node [dict get $nodes $name]
        set delay [expr {[middle [dict get $node out]] - [middle [dict get $node in]]}]
        if {[dict get $node kind] eq "gate"} {
          set gates [expr {$gates + $delay}]
          incr gate_count
        } else {
          set cells [expr {$cells + $delay}]
          incr buffers
        }
        if {[dict get $node fanout] == 1 && [dict get $node kind] ne "gate"} {
          set padding [expr {$padding + $delay}]
          incr single
        }
      }
      set total [expr {[middle [dict get $record at]] - [middle $port_times]}]
      set first [expr {[llength $chain] ? [middle [dict get $nodes [lindex $chain 0] in]] - [middle $port_times] : $total}]
      lappend paths [dict create total $total first $first cells $cells gates $gates \
        wires [expr {$total - $first - $cells - $gates}] buffers $buffers gate_count $gate_count \
        single $single padding $padding chain $chain \
        ocv [expr {[lindex [dict get $record at] 1] - [lindex [dict get $record at] 0]}]]
    }

    # tree listing
    lappend listing "# $clock: name kind master level fanout x y in_early in_late out_early out_late parent"
    dict for {name node} $nodes {
      lappend listing [format "%s %s %s %d %d %.2f %.2f %.1f %.1f %.1f %.1f %s" $name [dict get $node kind] \
        [dict get $node master] [dict get $node level] [dict get $node fanout] [dict get $node x] [dict get $node y] \
        {*}[dict get $node in] {*}[dict get $node out] [expr {[dict get $node parent] eq "" ? $port : [dict get $node parent]}]]
    }
    foreach record $sinks {
      lappend listing [format "%s sink:%s %s - - %.2f %.2f %.1f %.1f - - %s" [dict get $record pin] [dict get $record kind] \
        [dict get $record master] [dict get $record x] [dict get $record y] {*}[dict get $record at] \
        [expr {[dict get $record parent] eq "" ? $port : [dict get $record parent]}]]
    }

    # sink groups
    # A slice's registers are its clk pin plus the insertion delay that its timing view gives at the
    # slew there, as the tree builder balanced them.
    set groups {}
    foreach record $sinks path $paths {
      set kind [dict get $record kind]
      set at [middle [dict get $record at]]
      switch $kind {
        slice {
          set slew [get_property [get_pins [dict get $record pin]] actual_rise_transition_max]
          set inside [slice_insertion $corner $slew]
          dict set record slew $slew
          dict set record inside $inside
          set group "slice registers (pin + view)"
          dict lappend groups "slice clk pins" [list $at $path $record]
          dict lappend groups $group [list [expr {$at + $inside}] $path $record]
        }
        flop {
          if {$level eq "top"} {
            set region [expr {[dict get $record group] eq "" ? "outside the regions" : [dict get $record group]}]
            dict lappend groups "registers" [list $at $path $record]
            dict lappend groups "registers, $region" [list $at $path $record]
          } else {
            dict lappend groups "registers" [list $at $path $record]
            set gated [expr {[dict get $path gate_count] ? "registers behind clock gates" : "registers on the tree"}]
            dict lappend groups $gated [list $at $path $record]
          }
        }
        sram {
          dict lappend groups "sram clock pins" [list $at $path $record]
        }
        default {
          dict lappend groups $kind [list $at $path $record]
        }
      }
    }

    # summary
    set arrivals [lmap record $sinks { middle [dict get $record at] }]
    set registers [expr {[dict exists $groups registers] ? [dict get $groups registers] : {}}]
    set buffer_count 0
    set gate_count 0
    set single_count 0
    set single_delay 0.0
    set depth 0
    dict for {name node} $nodes {
      if {[dict get $node kind] eq "gate"} { incr gate_count } else { incr buffer_count }
      if {[dict get $node fanout] == 1 && [dict get $node kind] ne "gate"} {
        incr single_count
        set single_delay [expr {$single_delay + [middle [dict get $node out]] - [middle [dict get $node in]]}]
      }
      set depth [expr {max($depth, [dict get $node level])}]
    }
    line ""
    line "Clock $clock from port $port"
    line ""
    line [format "%-44s %8d" "sinks" [llength $sinks]]
    line [format "%-44s %8d" "tree cells other than clock gates" $buffer_count]
    line [format "%-44s %8d" "clock gates" $gate_count]
    line [format "%-44s %8d" "deepest level" $depth]
    line [format "%-44s %8d (%.1f ps in all)" "buffers with a fanout of one" $single_count $single_delay]
    if {[llength $registers]} {
      lassign [spread [lmap entry $registers { lindex $entry 0 }]] low average high
      line [format "%-44s %8.1f ps" "mean arrival, registers" $average]
      line [format "%-44s %8.1f ps" "skew, registers" [expr {$high - $low}]]
    }
    lassign [spread $arrivals] low average high
    line [format "%-44s %8.1f ps" "skew, every sink" [expr {$high - $low}]]

    # insertion delay and its parts by sink group
    # The parts add up to the arrival: the wire from the port to the first cell (port), the delay
    # through the tree's buffers (cells) and its clock gates (gates), and every later wire (wires).
    # Spread is late minus early at the sink. The counts are cells on the path, fo1 those that drive
    # a single load, and fo1 ps the delay through these.
    line ""
    line "Insertion delay by sink group"
    line ""
    line [format "%-36s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %5s %5s %5s %7s" \
      group sinks min mean max skew port cells gates wires spread cells gates fo1 "fo1 ps"]
    foreach group [lsort -dictionary [dict keys $groups]] {
      set entries [dict get $groups $group]
      lassign [spread [lmap entry $entries { lindex $entry 0 }]] low average high
      set parts {}
      foreach key {first cells gates wires ocv buffers gate_count single padding} {
        lappend parts [mean [lmap entry $entries { dict get [lindex $entry 1] $key }]]
      }
      line [format "%-36s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5.1f %5.1f %5.1f %7.1f" \
        $group [llength $entries] $low $average $high [expr {$high - $low}] {*}$parts]
    }

    # tree levels
    set by_level {}
    dict for {name node} $nodes {
      set parent [dict get $node parent]
      set before [expr {$parent eq "" ? [middle $port_times] : [middle [dict get $nodes $parent out]]}]
      dict lappend by_level [dict get $node level] [list [middle [dict get $node out]] \
        [expr {[middle [dict get $node in]] - $before}] \
        [expr {[middle [dict get $node out]] - [middle [dict get $node in]]}] [dict get $node kind] [dict get $node fanout]]
    }
    line ""
    line "Tree levels, arrival at the cell outputs and the delay into and through the cells"
    line ""
    line [format "%5s %6s %6s %7s %7s %7s %7s %7s %7s" level cells gates "out min" "out mean" "out max" wire cell fanout]
    foreach depth_index [lsort -integer [dict keys $by_level]] {
      set entries [dict get $by_level $depth_index]
      lassign [spread [lmap entry $entries { lindex $entry 0 }]] low average high
      set gates [llength [lsearch -all -index 3 $entries gate]]
      line [format "%5d %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $depth_index [expr {[llength $entries] - $gates}] $gates \
        $low $average $high [mean [lmap entry $entries { lindex $entry 1 }]] [mean [lmap entry $entries { lindex $entry 2 }]] \
        [mean [lmap entry $entries { lindex $entry 4 }]]]
    }

    # clock gates
    set gate_rows {}
    dict for {name node} $nodes {
      if {[dict get $node kind] ne "gate"} continue
      set series 0
      for {set up [dict get $node parent]} {$up ne ""} {set up [dict get $nodes $up parent]} {
        if {[dict get $nodes $up kind] eq "gate"} { incr series }
      }
      lappend gate_rows [list $name [dict get $node master] [middle [dict get $node in]] \
        [expr {[middle [dict get $node out]] - [middle [dict get $node in]]}] [dict get $node fanout] $series]
    }
    if {[llength $gate_rows]} {
      line ""
      line "Clock gates"
      line ""
      set in_values [lmap row $gate_rows { lindex $row 2 }]
      set delays [lmap row $gate_rows { lindex $row 3 }]
      line [format "%-44s %8d" "gates" [llength $gate_rows]]
      line [format "%-44s %8d" "gates behind another gate" [llength [lsearch -all -inline -not -index 5 $gate_rows 0]]]
      line [format "%-44s %8.1f %7.1f %7.1f ps" "arrival at the gates, min mean max" {*}[spread $in_values]]
      line [format "%-44s %8.1f %7.1f %7.1f ps" "delay through a gate, min mean max" {*}[spread $delays]]
      line [format "%-44s %8.1f" "loads of a gate, mean" [mean [lmap row $gate_rows { lindex $row 4 }]]]
    }

    # top: trunk and branches
    # The trunk is every cell that leads to more than one slice. Each slice's branch starts where its
    # path leaves the trunk, and each region's registers leave it at some point too.
    if {$level eq "top" && [dict exists $groups "slice clk pins"]} {
      set served {}
      foreach entry [dict get $groups "slice clk pins"] {
        set slice [dict get [lindex $entry 2] name]
        foreach name [dict get [lindex $entry 1] chain] { dict set served $name $slice 1 }
      }
      set trunk {}
      dict for {name slices} $served {
        if {[dict size $slices] > 1} { dict set trunk $name 1 }
      }
      line ""
      line "Trunk of $clock: [dict size $trunk] cells, those that lead to more than one slice"
      line ""
      line [format "%-20s %7s %7s %7s %6s %7s %7s %7s %7s %7s %7s %7s" \
        slice x y pin trunk "at end" branch stages fo1 slew inside registers]
      set slice_entries [lsort -dictionary -index 0 [lmap entry [dict get $groups "slice clk pins"] {
        list [dict get [lindex $entry 2] name] {*}$entry }]]
      foreach entry $slice_entries {
        lassign $entry slice at path record
        lassign [leave_trunk [dict get $path chain]] last left position
        set branch [lrange [dict get $path chain] [expr {$position + 1}] end]
        set single [llength [lmap name $branch { if {[dict get $nodes $name fanout] == 1} { set name } else continue }]]
        line [format "%-20s %7.1f %7.1f %7.1f %6d %7.1f %7.1f %7d %7d %7.1f %7.1f %7.1f" $slice \
          [dict get $record x] [dict get $record y] $at [expr {$position + 1}] $left \
          [expr {$at - $left}] [llength $branch] $single [dict get $record slew] [dict get $record inside] \
          [expr {$at + [dict get $record inside]}]]
      }

      line ""
      line "Registers of $clock by region, with the point where their path leaves the trunk"
      line ""
      line [format "%-36s %6s %7s %7s %7s %7s %7s %7s %5s %7s" region sinks "leave" branch min mean max skew stages "fo1 ps"]
      foreach group [lsort -dictionary [dict keys $groups]] {
        if {![string match "registers, *" $group]} continue
        set entries [dict get $groups $group]
        set lefts {}
        set branches {}
        set stages {}
        foreach entry $entries {
          lassign $entry at path
          lassign [leave_trunk [dict get $path chain]] last left position
          lappend lefts $left
          lappend branches [expr {$at - $left}]
          lappend stages [expr {[llength [dict get $path chain]] - ($position + 1)}]
        }
        lassign [spread [lmap entry $entries { lindex $entry 0 }]] low average high
        line [format "%-36s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5.1f %7.1f" [string range $group 11 end] \
          [llength $entries] [mean $lefts] [mean $branches] $low $average $high [expr {$high - $low}] [mean $stages] \
          [mean [lmap entry $entries { dict get [lindex $entry 1] padding }]]]
      }
    }
  }
} message]

if {$status} { fault "stopped: $message" }
finish
