source flow/scc_slice/setup.tcl

read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_func
set_dont_use $layout_dont_use

# outline
# Flops are counted at the area of their scan twins (DFFHQNxN becomes SDFHxN), because the outline
# is set for the netlist after scan insertion.
proc scan_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set name [$master getName]
    if {[regsub {^DFFHQN(x\d+)_} $name {SDFH\1_} twin_name]} {
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} { fail "$name has no scan twin $twin_name" }
      set master $twin
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

set scan_area [scan_cell_area]
set needed_core [expr {[macro_area] + $scan_area / $target_utilization}]
if {[llength $outline]} {
  lassign $outline die_width die_height
} else {
  # die height h from (a h - 2 m) (h - 2 m) = core, for aspect a and core margin m
  set a $floorplan_aspect
  set m $core_margin
  set die_height [expr {($m * ($a + 1) + sqrt(($m * ($a + 1)) ** 2 - $a * (4 * $m ** 2 - $needed_core))) / $a}]
  set die_height [snap_up $die_height $outline_step]
  set die_width [expr {$floorplan_aspect * $die_height}]
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set outline_text [join [list \
  [format "cell area with scan flops %9.1f um2" $scan_area] \
  [format "macro area                %9.1f um2" [macro_area]] \
  [format "core needed at %2.0f%%        %9.1f um2" [expr {100 * $target_utilization}] $needed_core] \
  [format "die                       %9.3f x %.3f um" $die_width $die_height] \
  [format "core                      %9.1f um2" [core_area]] \
  [format "utilization with scan     %9.1f %%" [expr {100 * $scan_area / ([core_area] - [macro_area])}]]] "\n"]
write_report outline.rpt $outline_text

# macro row
# Channel widths share the free width of the row in proportion to the wires that leave each mouth.
lassign $core_box core_left core_bottom core_right core_top
set slots {}
set row_width 0.0
dict for {slot entry} $macro_row {
  if {![llength $entry]} continue
  lassign $entry master patterns orientation
  set stack {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend stack $inst; break }
    }
  }
  if {![llength $stack]} { fail "macro slot $slot matches no $master" }
  set stack [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stack]
  dict set slots $slot [list $stack $orientation]
  set row_width [expr {$row_width + [microns [[[lindex $stack 0] getMaster] getWidth]]}]
}
set row_macros [lmap inst [concat {*}[lmap {slot value} $slots { lindex $value 0 }]] { $inst getName }]
if {[llength [lsort -unique $row_macros]] != [llength $row_macros] || [llength $row_macros] != [llength [macro_instances]]} {
  fail "the macro row holds [llength [lsort -unique $row_macros]] of [llength [macro_instances]] macros: $row_macros"
}

set free_width [expr {$core_right - $core_left - $row_width}]
set total_wires [tcl::mathop::+ {*}[dict values $channel_wires]]
set channel_text {}
set x $core_left
dict for {slot entry} $macro_row {
  if {![llength $entry]} {
    set width [snap_down [expr {$free_width * [dict get $channel_wires $slot] / $total_wires}] $site_width]
    lappend channel_text [format "%-9s %6.2f um for %4d wires" $slot $width [dict get $channel_wires $slot]]
    set x [expr {$x + $width}]
    continue
  }
  lassign [dict get $slots $slot] stack orientation
  if {$slot eq [lindex [dict keys $macro_row] end]} {
    set x [expr {$core_right - [microns [[[lindex $stack 0] getMaster] getWidth]]}]
  }
  # the macros' M4 pins fall on M4 tracks when the origin is on the 48 nm pitch
  set top $core_top
  foreach inst $stack {
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$top - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list [snap_up $x 0.001] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [expr {[microns [lindex [$inst getOrigin] 1]] - $macro_stack_gap}]
  }
  set x [expr {$x + [microns [[[lindex $stack 0] getMaster] getWidth]]}]
}
write_report channels.rpt [join $channel_text "\n"]

# pins
# Every signal pin is on the south edge. The candidate bus leaves from beneath the template macros,
# where it is built, because the strip under the rule macros has room for only a few hundred wires
# running east to west. Command, clock and scan pins sit beneath the rule macros, whose compare logic
# takes the key. Tracks under the supply straps are skipped.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary -unique $names
}

proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> bit_a
    regexp {\[(\d+)\]} $b -> bit_b
    expr {$bit_a - $bit_b}
  }}} $names
}

set track_pitch 0.048
set track_offset 0.012
set strap_set [expr {2 * $strap_width + $strap_spacing}]
set free_tracks {}
for {set pin_x [expr {$track_offset + [snap_up $core_left $track_pitch]}]} {$pin_x < $core_right} {set pin_x [expr {$pin_x + $track_pitch}]} {
  set phase [expr {fmod($pin_x - $core_left - $strap_offset, $strap_pitch)}]
  if {$phase > -2 * $track_pitch && $phase < $strap_set + 2 * $track_pitch} continue
  if {$phase > $strap_pitch - 2 * $track_pitch} continue
  lappend free_tracks $pin_x
}

proc take_track {target} {
  upvar #0 free_tracks tracks
  set best 0
  set distance inf
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    set gap [expr {abs([lindex $tracks $i] - $target)}]
    if {$gap < $distance} { set best $i; set distance $gap } elseif {$gap > $distance} break
  }
  set x [lindex $tracks $best]
  set tracks [lreplace $tracks $best $best]
  return $x
}

proc spread_pins {names left right} {
  set count [llength $names]
  set step [expr {($right - $left) / $count}]
  set index 0
  foreach name $names {
    set x [take_track [expr {$left + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::pin_length / 2}]] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    incr index
  }
}

set template_left [tcl::mathfunc::min {*}[lmap inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $template_master} continue
  microns [lindex [$inst getOrigin] 0]
}]]
spread_pins [port_names $command_pins] [expr {$core_left + $command_margin}] [expr {$template_left - $command_margin}]

set header [bit_order [port_names cand_hdr*]]
set candidate_order [concat [lrange $header 0 319] [port_names $candidate_middle] [lrange $header 320 end]]
spread_pins $candidate_order $template_left $core_right

set unplaced [lmap bterm [[block] getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue }]
if {[llength $unplaced]} { fail "pins left unplaced: [lrange $unplaced 0 9]" }

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# power grid
source flow/scc_slice/pdn.tcl

# scan flop swap
if {[file exists flow/scan/swap.tcl]} { source flow/scan/swap.tcl }

check_macros
check_supplies -floorplanning
write_report floorplan_utilization.rpt [report_utilization]
save_stage floorplan
