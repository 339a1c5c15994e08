source flow/lib/platform.tcl

set faults {}
set notes {}
set figures {}

proc fault {message} {
  lappend ::faults $message
  puts "flat: $message"
}

proc figure {name value} {
  lappend ::figures [list $name $value]
}

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# runs a step and counts each warning or error that it prints as a fault, the first ten by name
proc checked {step command} {
  tee -quiet -variable text $command
  puts -nonewline $text
  set lines [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
  foreach line [lrange $lines 0 9] { fault "$step: [string trim $line]" }
  if {[llength $lines] > 10} { fault "$step: [expr {[llength $lines] - 10}] more warnings and errors" }
}

proc require_file {kind path} {
  if {![file isfile $path] || [file size $path] == 0} { error "$kind $path is missing or empty" }
}

proc plural {count word} {
  expr {$count == 1 ? "$count $word" : "$count ${word}s"}
}

proc slack_text {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# report, summary row and verdict
proc finish {} {
  global mode corner report figures faults notes development slack

  # errors that the tool printed without stopping the script
  set log [setting FLAT_LOG]
  if {$log ne "" && [file isfile $log]} {
    set channel [open $log]
    set errors [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\[ERROR}]
    close $channel
    foreach line [lsort -unique $errors] { fault "log: $line" }
  }

  if {[llength $faults]} {
    set verdict "FAIL flat timing $mode $corner: [plural [llength $faults] fault]"
  } elseif {$development} {
    set verdict "FAIL flat timing $mode $corner: development run without the top's parasitics, not a sign-off figure"
  } else {
    set verdict "PASS flat timing $mode $corner"
  }

  set width [tcl::mathfunc::max 0 {*}[lmap entry $figures { string length [lindex $entry 0] }]]
  set channel [open $report w]
  puts $channel "Flat timing, mode $mode, corner $corner"
  puts $channel ""
  foreach entry $figures { puts $channel [format "%-*s  %s" $width {*}$entry] }
  puts $channel ""
  foreach line $notes { puts $channel "note: $line" }
  foreach line $faults { puts $channel "fault: $line" }
  set paths_file $report.paths
  if {[file exists $paths_file]} {
    set paths [open $paths_file]
    puts $channel ""
    puts -nonewline $channel [read $paths]
    close $paths
    file delete $paths_file
  }
  puts $channel ""
  puts $channel $verdict
  close $channel

  set channel [open [file rootname $report].summary w]
  set row [format "%-6s %-6s" $mode $corner]
  foreach check {setup hold} {
    foreach key {wns tns failing} {
      set value [expr {[dict exists $slack $check $key] ? [dict get $slack $check $key] : ""}]
      append row [format " %10s" [expr {$key eq "failing" && $value ne "" ? $value : [slack_text $value]}]]
    }
  }
  append row "  [lindex $verdict 0]"
  if {$development} { append row " (development)" }
  puts $channel $row
  foreach check {setup hold} {
    if {[dict exists $slack $check start]} {
      puts $channel "$mode $corner $check: [dict get $slack $check start] to [dict get $slack $check end]"
    }
  }
  close $channel

  puts $verdict
  exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

# settings
set slack {}
set report [setting FLAT_REPORT flat_timing.rpt]
set mode [setting FLAT_MODE unset]
set corner [setting FLAT_CORNER unset]
file mkdir [file dirname $report]
file delete -force $report [file rootname $report].summary $report.paths

# The development switch times the top without its parasitics, before it is routed. Such a run
# never passes, because the top's wires are ideal.
set development [expr {[setting FLAT_DEVELOPMENT 0] eq "1"}]
set required {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_SLICE_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF}
if {!$development} { lappend required FLAT_TOP_SPEF }
foreach name $required {
  if {[setting $name] eq ""} { fault "$name is not set" }
}
if {[llength $faults]} finish

set top [setting FLAT_TOP scc]
set slice_module [setting FLAT_SLICE scc_slice]
set sdc $::env(FLAT_SDC)
set slice_sdc $::env(FLAT_SLICE_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef [expr {$development ? "" : $::env(FLAT_TOP_SPEF)}]
if {$development} { lappend notes "development run: the top's nets have no parasitics, so no figure here is a sign-off figure" }

set status [catch {
  switch $corner {
    slow { set liberty_corner SS }
    fast { set liberty_corner FF }
    default { error "corner $corner is neither slow nor fast" }
  }
  set libraries [concat [cell_libs $liberty_corner] [macro_libs]]
  foreach path [concat $libraries [list $sdc $top_netlist $slice_netlist $slice_spef] $top_spef $slice_sdc] {
    require_file input $path
  }

  # libraries
  # With several corners loaded, clock latencies mix them, so every corner gets a session of its own.
  define_corners $corner
  foreach path $libraries { checked libraries [list read_liberty $path] }
  if {[llength [get_libs *]] < [llength $libraries]} {
    error "[llength [get_libs *]] libraries were read from [llength $libraries] files"
  }

  # netlists
  read_verilog $top_netlist
  read_verilog $slice_netlist
  if {![link_design $top]} { error "$top does not link" }

  # Taps, fill and decaps have no timing model and stand as empty boxes. Any other cell without
  # one is a broken link.
  set physical_cells [concat [list $tap_cell] $filler_cells]
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set name [get_property $cell ref_name]
    if {$name ni $physical_cells} { dict incr missing $name }
  }
  dict for {name count} $missing { fault "link: $count instances of $name have no timing model" }

  set slices [lmap cell [get_cells -filter "ref_name == $slice_module" *] { get_full_name $cell }]
  if {![llength $slices]} { error "$top holds no instance of $slice_module" }
  figure "$slice_module instances" [join $slices " "]

  # parasitics, the top's and each slice copy's at its instance path
  if {!$development} { checked parasitics [list read_spef $top_spef] }
  foreach slice $slices { checked parasitics [list read_spef -path $slice $slice_spef] }

  # The first timing update reports on the parasitics. Without the top's file every top net is
  # unannotated, which a development run expects.
  if {$development} {
    tee -quiet -variable text {worst_slack -max}
    puts -nonewline $text
  } else {
    checked parasitics {worst_slack -max}
  }

  # annotation
  # A driver without loads (an unread input, a spare tie cell) has no net to annotate and is only
  # counted. A net across the boundary is annotated in part until both files are read.
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set annotation [dict create top {} slices {} partial {}]
  set unloaded 0
  set kind top
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Found * partially *" $name]} {
      set kind partial
      continue
    }
    if {[string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
      fault "annotation: $name is neither a pin nor a port"
      continue
    }
    # a net inside a slice that bears a port's name leaves the slice through that port
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] +
        [llength [get_pins -quiet [get_full_name $net]]] == 0} {
      incr unloaded
      continue
    }
    set part $kind
    if {$kind eq "top" && [lsearch -exact $slices [lindex [split $name /] 0]] >= 0} { set part slices }
    dict lappend annotation $part $name
  }
  figure "unannotated nets, top" [llength [dict get $annotation top]]
  figure "unannotated nets, slices" [llength [dict get $annotation slices]]
  figure "nets annotated in part" [llength [dict get $annotation partial]]
  figure "drivers without loads" $unloaded
  dict for {part names} $annotation {
    if {![llength $names] || ($development && $part ne "slices")} continue
    set what [dict get {top "top nets have no parasitics" slices "nets inside the slices have no parasitics"
      partial "nets have parasitics only in part"} $part]
    fault "annotation: [llength $names] $what, the first driven at [lindex $names 0]"
  }

  # constraints, read as sign-off reads them once the tree is built
  set ::clock_tree_built 1
  checked constraints [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} { fault "constraints: $sdc defines no clock" }

  # slice constraints at the instance paths
  # The slice's clock, uncertainty and derates are those of the top, and its port budgets stand
  # for paths that the flat netlist times whole. Its case analysis on ports reaches every copy
  # through buffers from the top's ports, which is checked here. Any other exception in the slice's
  # constraints has no counterpart at the instance paths yet, so it fails the run.
  foreach path $slice_sdc {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
        foreach slice $slices {
          tee -quiet -variable text [list report_constant [get_pins $slice/$port]]
          set flat_value [lindex $text end]
          if {$flat_value ne $value} {
            fault "slice constraints: $slice/$port is $flat_value in the flat design, $path holds it at $value"
          }
        }
      } elseif {[regexp {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|create_generated_clock|set_data_check)\M} $line -> command]} {
        fault "slice constraints: $path holds $command, which has no counterpart at the instance paths"
      }
    }
  }

  # constraint coverage
  tee -quiet -variable text {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating}
  if {[string trim $text] ne ""} {
    puts $text
    fault "constraints: check_setup reports gaps"
  }
  # Inputs that nothing reads (apb_penable, apb_pprot) count as unconstrained endpoints and are left out.
  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
  set unconstrained 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} continue
    puts "unconstrained endpoint $name"
    incr unconstrained
  }
  if {$unconstrained} { fault "constraints: $unconstrained unconstrained endpoints" }

  # clock arrival
  # Port budgets count from a register near the mean arrival over every register of the flat
  # design, slices included. Sign-off of the top sees only the top's registers, so its port paths
  # differ from these by the gap between the two means.
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
      set part [expr {[lsearch -exact $slices [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "slice" : "top"}]
      dict lappend arrivals $part [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    dict for {part values} $arrivals {
      figure "[get_name $clock] mean arrival, $part registers" \
        [format "%.1f ps (%d registers)" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
  }

  # slack
  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    dict set slack $check wns $worst
    dict set slack $check tns $total
    dict set slack $check failing $failing
    figure "$check WNS" [format "%.1f ps" $worst]
    figure "$check TNS" [format "%.1f ps" $total]
    figure "$check failing endpoints" $failing
    if {$worst < 0} { fault "$check: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, [plural $failing {failing endpoint}]" }

    # worst slack by side of the boundary, against the slice timed alone
    set parts [dict create top "" slice ""]
    foreach pin [sta::endpoints] {
      set part [expr {[lsearch -exact $slices [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "slice" : "top"}]
      set value [get_property $pin slack_$side]
      if {[dict get $parts $part] eq "" || $value < [dict get $parts $part]} { dict set parts $part $value }
    }
    figure "$check WNS, endpoints in slices" "[slack_text [dict get $parts slice]] ps"
    figure "$check WNS, endpoints in the top" "[slack_text [dict get $parts top]] ps"

    # the ten worst paths over all groups
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    if {![llength $ends]} {
      fault "$check: no path is timed"
      continue
    }
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    set worst_end [lindex $ranked 0 1]
    dict set slack $check start [get_full_name [get_property $worst_end startpoint]]
    dict set slack $check end [get_full_name [get_property $worst_end endpoint]]
    figure "$check worst start" [dict get $slack $check start]
    figure "$check worst end" [dict get $slack $check end]
    set limit [lindex $ranked [expr {min(9, [llength $ranked] - 1)}] 0]
    report_checks -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
      -slack_max [expr {$limit + 0.005}] -format full_clock_expanded -digits 1 >> $report.paths
  }
} message]

if {$status} { fault "stopped: $message" }
finish
