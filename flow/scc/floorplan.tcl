source flow/scc/setup.tcl

read_physical_libraries
read_lef $slice_lef
read_timing_libraries
read_slice_views
read_verilog $netlist
link_design $design
read_constraints $sdc_func
set_dont_use $layout_dont_use

set block [block]
set dbu [$block getDbUnitsPerMicron]

# slices by index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scc_slice"} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      fail "slice instance [$inst getName] has no index at the end of its name"
    }
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set slice_count [llength $slices]
if {$slice_count < 6 || $slice_count > 8} {
  fail "the netlist holds $slice_count slices, the floorplan serves 6 to 8"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# pin edge of the slice
set pin_edges_found {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    dict set pin_edges_found bottom 1
  } elseif {[$box yMax] == [$slice_master getHeight]} {
    dict set pin_edges_found top 1
  } else {
    dict set pin_edges_found other 1
  }
}
if {[dict size $pin_edges_found] != 1 || [dict exists $pin_edges_found other]} {
  fail "slice signal pins lie on [dict keys $pin_edges_found], not on one long edge"
}

# Rows of slices face each other across the spine, so the row whose pins point away from it is mirrored.
if {[dict exists $pin_edges_found bottom]} {
  set north_orient R0
  set south_orient MX
} else {
  set north_orient MX
  set south_orient R0
}

# outline
# The die height is a whole number of rows, so the north row ends on the core's edge and the channel
# takes what is left of the 2:1 width.
set columns [expr {($slice_count + 1) / 2}]
set widest [expr {$columns * $slice_width + ($columns - 1) * $channel_max}]
set rows [expr {int(floor($widest / $floorplan_aspect / $row_height))}]
set die_height [expr {round($rows * $row_height * $dbu) / double($dbu)}]
set die_width [expr {round($die_height * $floorplan_aspect * $dbu) / double($dbu)}]
set channel [expr {($die_width - $columns * $slice_width) / ($columns - 1)}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]
if {$spine_top - $spine_bottom < 10 * $row_height} {
  fail "spine of [expr {$spine_top - $spine_bottom}] um is too small"
}
if {$channel < 0} {
  fail "slices do not fit the outline"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# slices
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set x [expr {$column * ($slice_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $slice_height}]] \
      -orientation $north_orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $south_orient
  }
  $inst setPlacementStatus FIRM
}

# rows only in the spine
# Rows in the channels would be narrower than the tap pitch and get no taps, so pieces under 14 um are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $pin_edge_keepout -row_min_width 14

# top pins
set spine_low [expr {$spine_bottom + $pin_edge_keepout}]
set spine_high [expr {$spine_top - $pin_edge_keepout}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set west_pins [concat rst_n key_valid key_ready \
  [lmap bit [lsort -dictionary [get_ports key_data*]] { get_name $bit }]]
set east_pins [lmap port [lsort -dictionary [get_ports hdr_*]] { get_name $port }]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_low-$spine_high

# The clock enters in the middle of the west edge, where the trunk along the spine starts.
place_pin -pin_name clk -layer M6 -location [list 0 $spine_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names $east_pins -region right:$spine_low-$spine_high

# The north pins stand over the channel nearest the centre and over the slices beside it, on M7, which
# is free above the slices. The pin placer keeps off macros, so they are placed one by one.
set nearest {}
for {set gap 0} {$gap < $columns - 1} {incr gap} {
  set centre [expr {($gap + 1) * ($slice_width + $channel) - $channel / 2}]
  lappend nearest [list [expr {abs($centre - $die_width / 2)}] $centre]
}
set north_centre [lindex [lsort -real -index 0 $nearest] 0 1]
set north_pins [concat \
  [lmap port [lsort -dictionary [get_ports {scan_en test_mode scan_in*}]] { get_name $port }] \
  [lmap port [lsort -dictionary [get_ports apb_*]] { get_name $port }] \
  [lmap port [lsort -dictionary [get_ports scan_out*]] { get_name $port }]]
set m7_pitch [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
set north_step [expr {2 * $m7_pitch}]
set x [expr {$north_centre - $north_step * ([llength $north_pins] - 1) / 2}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M7 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_step}]
}

# The pins on M4 and M6 keep as many tracks apart as lets the header fill nine tenths of the east edge of
# the spine, every track with six slices. Header pins packed into a third of that edge crowded their port
# buffers and output registers into a few gcells, which the router could not finish.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set tracks [expr {($spine_high - $spine_low) / $m4_pitch + ($spine_high - $spine_low) / $m6_pitch}]
set spacing [expr {max(1, int($tracks / (1.1 * [llength $east_pins])))}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance $spacing -min_distance_in_tracks

# spine regions
# Each group of top logic is fenced to a box whose width follows the plan and whose height follows from
# its cell area. The placer keeps all other cells, the clock tree and repair buffers out of the boxes,
# so each box is filled to about a third and the rest of the spine stays free.
proc group_area {patterns} {
  set total 0
  foreach pattern $patterns {
    set area 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [master_area [$inst getMaster]]}]
      }
    }
    if {$area == 0} {
      fail "no instance matches $pattern"
    }
    set total [expr {$total + $area}]
  }
  return $total
}

proc make_region {name patterns low high bottom top} {
  set block [block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $low $bottom $high $top] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %s: %d instances in %.1f %.1f %.1f %.1f" $name $count $low $bottom $high $top]
}

set spine_height [expr {$spine_high - $spine_low}]

proc region_height {patterns width} {
  global region_density spine_height row_height
  set height [expr {[group_area $patterns] / ($width * $region_density)}]
  set height [expr {max(4 * $row_height, ceil($height / $row_height) * $row_height)}]
  if {$height > 0.8 * $spine_height} {
    fail "$patterns need $height um of the spine's $spine_height um"
  }
  return $height
}

proc middle_region {name patterns low high} {
  global spine_middle
  set height [region_height $patterns [expr {$high - $low}]]
  make_region $name $patterns $low $high [expr {$spine_middle - $height / 2}] [expr {$spine_middle + $height / 2}]
}

# Boxes are two channels wide, and wider where a short spine would make them too tall.
proc band_width {patterns} {
  global channel region_density spine_height
  expr {max(2 * $channel, [group_area $patterns] / (0.6 * $spine_height * $region_density))}
}

set gap $channel
set key_width [band_width {u_key.*}]
set centre_width [band_width {u_broadcast.* u_apb.*}]
set centre_low [expr {$die_width / 2 - $centre_width / 2}]
set centre_high [expr {$die_width / 2 + $centre_width / 2}]
middle_region key {u_key.*} 0 $key_width
middle_region broadcast {u_broadcast.*} $centre_low $centre_high

# The select registers of the final merge stand just below B1, midway between the column merges that
# decide them and the final merge at the east end that they drive.
set select_patterns {final_select* u_final_select_gate.*}
set select_height [region_height $select_patterns $centre_width]
set select_top [expr {$spine_middle - [region_height {u_broadcast.*} $centre_width] / 2 - $gap}]
make_region final_select $select_patterns $centre_low $centre_high [expr {$select_top - $select_height}] $select_top

# The registers at the ends of the chains through the slices stand at the top of the spine beneath the
# north pins, and the APB block below them, since the scan ports keep half a core period and APB 5 ns.
set pipeline_height [region_height $scan_pipeline $centre_width]
set pipeline_bottom [expr {$spine_high - $pipeline_height}]
make_region scan_pipeline $scan_pipeline $centre_low $centre_high $pipeline_bottom $spine_high
set apb_height [region_height {u_apb.*} $centre_width]
make_region apb {u_apb.*} $centre_low $centre_high [expr {$pipeline_bottom - $apb_height}] $pipeline_bottom
set taken [list [list 0 $key_width] [list $centre_low $centre_high]]

# With an odd count the empty place at the east end of the south row holds the east group.
if {$slice_count % 2} {
  make_region east {final_hit* final_payload* u_final_gate.* u_builder.*} [expr {$die_width - $slice_width}] $die_width \
    0 [expr {$spine_bottom - $macro_keepout}]
} else {
  # The box spans the header pins and stops short of the east edge, where the port buffers stand by their pins.
  set east_width [band_width {final_hit* final_payload* u_final_gate.* u_builder.*}]
  set east_high [expr {$die_width - $port_buffer_strip}]
  make_region east {final_hit* final_payload* u_final_gate.* u_builder.*} [expr {$east_high - $east_width}] $east_high \
    $spine_low $spine_high
  lappend taken [list [expr {$east_high - $east_width}] $die_width]
}

# The pair merge of columns 2p and 2p+1 stands over the channel between them, or under column 2p alone.
set pairs [expr {($columns + 1) / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {2 * $pair + 1 < $columns} {
    set centre [expr {(2 * $pair + 1) * ($slice_width + $channel) - $channel / 2}]
  } else {
    set centre [expr {2 * $pair * ($slice_width + $channel) + $slice_width / 2}]
  }
  set width [band_width u_merge_pair${pair}.*]
  set low [expr {$centre - $width / 2}]
  set high [expr {$centre + $width / 2}]
  middle_region merge_pair$pair u_merge_pair${pair}.* $low $high
  lappend taken [list $low $high]
}

# Each column merge spans the widest part of its column that the other boxes leave, a gap away from them.
set taken [lsort -real -index 0 $taken]
for {set column 0} {$column < $columns} {incr column} {
  if {2 * $column + 1 >= $slice_count} {
    puts "column $column holds one slice, which feeds the pair merge directly"
    continue
  }
  set low [expr {$column * ($slice_width + $channel)}]
  set high [expr {$low + $slice_width}]
  set best {}
  set start $low
  foreach box [concat $taken [list [list [expr {$high + $gap}] $high]]] {
    lassign $box box_low box_high
    set end [expr {min($box_low - $gap, $high)}]
    if {$end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    set start [expr {max($start, $box_high + $gap)}]
  }
  if {$best eq ""} {
    fail "column $column has no room left for its merge"
  }
  middle_region merge_col$column u_merge_col${column}.* {*}$best
}

write_report outline.rpt [join [list \
  [format "slices                    %9d" $slice_count] \
  [format "slice                     %9.3f x %.3f um" $slice_width $slice_height] \
  [format "die                       %9.3f x %.3f um" $die_width $die_height] \
  [format "spine                     %9.3f um" [expr {$spine_top - $spine_bottom}]] \
  [format "channel                   %9.3f um" $channel]] "\n"]

# power grid and scan flops
# The M8 pair's gap centre stands midway between the two slice rows' centre lines, modulo the pitch;
# the VDD strap of each pair comes first.
set m8_pitch 11.2
set south_line [expr {$slice_height / 2}]
set north_line [expr {$die_height - $slice_height / 2}]
set pair_centre [expr {($south_line + $north_line - round(($north_line - $south_line) / $m8_pitch) * $m8_pitch) / 2}]
set m8_pair_offset [expr {fmod($pair_centre - 1.3 + 10 * $m8_pitch, $m8_pitch)}]
set m8_pair_offset [expr {round($m8_pair_offset * 250) / 250.0}]
puts [format "M8 pairs: gap centre at %.3f um, first VDD strap at %.3f um" $pair_centre $m8_pair_offset]
source flow/scc/pdn.tcl
source flow/scan/swap.tcl
source flow/scc/bumps.tcl
write_power_sources [file join $build_dir power_sources.toml]

check_macros
check_supplies -floorplanning
write_report floorplan_utilization.rpt [report_utilization]
save_stage floorplan
