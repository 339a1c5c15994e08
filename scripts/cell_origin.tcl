# origin of a cell by the name that the step gave it
# Port buffers, electrical and timing repair, hold repair and the clock tree name their cells as
# below. The macro clock buffers of the slice are named by its clock tree script. Every other logic
# cell comes from synthesis, scan flops included, since the scan swap keeps the names.
set origins {
  {port {^(input|output)\d+$}}
  {hold {^hold\d+$}}
  {slew {^(load_slew|max_cap|max_length|wire)\d+$}}
  {rebuffer {^rebuffer\d+$}}
  {remap {^remap\d+$}}
  {clock {^clkbuf_}}
}
set origin_text {
  synthesis "synthesis, scan flops included"
  port "port buffers"
  slew "slew, capacitance and length repair (load_slew, max_cap, max_length, wire)"
  rebuffer "buffers of repair_design and repair_timing (rebuffer)"
  remap "logic rebuilt by repair_timing (remap)"
  hold "hold buffers"
  clock "clock tree buffers"
  other "other cells added in layout"
}

proc origin_of {inst} {
  set name [$inst getName]
  foreach entry $::origins {
    lassign $entry origin pattern
    if {[regexp $pattern $name]} { return $origin }
  }
  expr {[$inst getSourceType] eq "TIMING" ? "other" : "synthesis"}
}

proc added {inst} {
  expr {[dict get $::origin_of $inst] ni {synthesis clock}}
}

# Buffers and inverters of synthesis are looked through as well: a register's QN reaches a macro's data
# pin through an inverter.
proc transparent {inst} {
  expr {[added $inst] || ([dict get $::origin_of $inst] eq "synthesis" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]])}
}

# first pin ahead of a cell's input that is neither added nor a buffer, as "kind name pin" (port,
# cell or macro); names hold no spaces
proc source_pin {inst} {
  global sources
  if {[dict exists $sources $inst]} { return [dict get $sources $inst] }
  dict set sources $inst ""
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set found "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set other [$driver getInst]
      set found [expr {[transparent $other] ? [source_pin $other] :
        "[expr {[[$other getMaster] isBlock] ? "macro" : "cell"}] [$other getName] [[$driver getMTerm] getName]"}]
    }
    break
  }
  dict set sources $inst $found
  return $found
}

# pins behind a cell's output, through added cells and buffers
proc load_pins {inst} {
  global loads
  if {[dict exists $loads $inst]} { return [dict get $loads $inst] }
  dict set loads $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [$bterm getName]" }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[transparent $other]} {
        lappend found {*}[load_pins $other]
      } else {
        lappend found "[expr {[[$other getMaster] isBlock] ? "macro" : "cell"}] [$other getName] [[$load getMTerm] getName]"
      }
    }
  }
  dict set loads $inst $found
  return $found
}

# part of the design that a pin belongs to: its module instance with the indices dropped, or the
# register name; synthesized gates without a hierarchical name give none
proc part_of {entry} {
  set name [lindex [split $entry " "] 1]
  if {[regexp {^_\d+_$} $name]} { return "" }
  regsub -all {\\?\[\d+\\?\]|\d+} [lindex [split $name .] 0] "" part
  return $part
}

# bus that an added cell serves, by its source and loads; the first rule that matches
proc bus_of {inst} {
  set source [source_pin $inst]
  set targets [load_pins $inst]
  lassign [split $source " "] kind name pin
  set parts [lsort -unique [lmap entry [concat [list $source] $targets] { part_of $entry }]]
  if {($kind eq "port" && [regexp {^(scan_|test_mode)} $name]) ||
      [llength [lsearch -all -regexp $targets {^(port scan_out|cell \S+ (SI|SE)$|macro \S+ (scan_\S+|test_mode)$)}]]} {
    return "test nets and scan chains"
  }
  if {[string match clkbuf* $name]} { return "clock nets" }
  if {$::level eq "top"} {
    if {[llength [lsearch -all -regexp $targets {^macro \S+ cmd_}]]} { return "key and command broadcast to the slices" }
    if {$kind eq "port" && [string match key_* $name]} { return "key input" }
    if {$kind eq "macro" && [regexp {^(cand_|evt_)} $pin]} { return "candidate buses into the merge" }
    if {"u_key" in $parts} { return "key register to the broadcast" }
    if {[llength [lsearch -all -regexp $parts {^(u_merge_|final_select|final_payload|final_hit)}]]} { return "merge tree" }
    if {[llength [lsearch -all -regexp $targets {^port hdr_}]] || [llength [lsearch -all -regexp $parts {^(u_builder|u_final_gate)}]]} {
      return "header builder and outputs"
    }
    if {($kind eq "port" && [string match apb_* $name]) || [llength [lsearch -all -regexp $targets {^port apb_}]] ||
        [llength [lsearch -all -regexp $parts {^(u_apb|u_counters)}]]} { return "apb and counters" }
    return "other top logic"
  }
  if {$kind eq "port" && [string match cmd_* $name]} { return "command inputs" }
  if {[llength [lsearch -all -regexp $targets {^port (cand_|evt_)}]]} { return "candidate outputs" }
  if {[llength [lsearch -all -regexp $targets {^macro }]]} { return "sram inputs" }
  if {$kind eq "macro"} { return "sram outputs" }
  foreach part $parts {
    if {$part eq ""} continue
    return [expr {[string match {*$_*} $part] ? "slice pipeline registers" : "slice logic, $part"}]
  }
  return "slice logic, unnamed gates"
}

array set settings {CELL_REPORT cell_origin.rpt CELL_LEVEL unset CELL_DB ""}
foreach name [array names settings] {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set settings($name) $::env($name) }
}
set report $settings(CELL_REPORT)
set level $settings(CELL_LEVEL)
file mkdir [file dirname $report]
file delete -force $report

set status [catch {
  if {$level ni {slice top}} { error "level $level is neither slice nor top" }
  source flow/lib/platform.tcl
  source flow/lib/common.tcl
  set database $settings(CELL_DB)
  if {$database eq "" || ![file isfile $database] || [file size $database] == 0} { error "database '$database' is missing or empty" }
  if {[file extension $database] eq ".def"} {
    read_physical_libraries
    read_def $database
  } else {
    read_db $database
  }

  # cells by origin
  set origin_of {}
  set counts {}
  set physical {}
  set macros 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      dict set origin_of $inst synthesis
    } elseif {![is_logic_cell $master]} {
      dict incr physical [$master getType]
      dict set origin_of $inst physical
    } else {
      set origin [origin_of $inst]
      dict set origin_of $inst $origin
      dict incr counts $origin
    }
  }
  if {![dict size $counts]} { error "[[block] getName] holds no logic cell" }

  # added cells by bus
  set sources {}
  set loads {}
  set buses {}
  dict for {inst origin} $origin_of {
    if {$origin in {synthesis clock physical}} continue
    dict incr buses [list $origin [bus_of $inst]]
  }

  set lines [list "Placed cells of [[block] getName] by origin" "" "database  $database" ""]
  set total 0
  lappend lines [format "%-70s %8s" origin cells]
  dict for {origin text} $origin_text {
    set count [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]
    incr total $count
    lappend lines [format "%-70s %8d" $text $count]
  }
  lappend lines [format "%-70s %8d" "logic cells" $total]
  lappend lines [format "%-70s %8d" "macros" $macros]
  dict for {type count} $physical {
    lappend lines [format "%-70s %8d" "physical, [string tolower $type] (not counted)" $count]
  }
  lappend lines "" [format "%-10s %-42s %8s" origin bus cells]
  foreach key [lsort [dict keys $buses]] {
    lappend lines [format "%-10s %-42s %8d" {*}$key [dict get $buses $key]]
  }
} message]

if {![info exists lines]} { set lines {} }
if {$status} {
  puts "cell origin: $message"
  lappend lines "" "fault: stopped: $message" "" "FAIL cell origin $level"
} else {
  lappend lines "" "PASS cell origin $level"
}
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit $status
