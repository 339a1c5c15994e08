source flow/lib/platform.tcl
source flow/lib/common.tcl

set design scc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/scc"}]
set netlist [file join $build_dir synth scc.v]
set sdc_func flow/scc/func.sdc

# slice views, one corner a file
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/scc_slice/views"}]
set slice_lef [file join $slice_views scc_slice.lef]

proc read_slice_views {} {
  foreach corner {slow fast} {
    read_liberty -corner $corner [file join $::slice_views scc_slice_$corner.lib]
  }
}

# Clock tree delay inside the slice, from its register clock pins' max_clock_tree_path in the corner's
# view, at the given slew of the edge at its clk pin.
proc slice_insertion {corner slew} {
  set channel [open [file join $::slice_views scc_slice_$corner.lib]]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    fail "the $corner slice view has no max_clock_tree_path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    fail "the $corner slice view has no template $template"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}
}

# rising clock edge at a pin, midway between its early and late arrival at the corner
proc clock_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    fail "no rising clock edge at $pin at the $corner corner"
  }
  expr {($early + $late) / 2}
}

# slice clocks against the top's registers, with the slice's registers at clk pin plus insertion
proc report_slice_clocks {name} {
  global slice_clock_pin
  set lines [list [format "%-20s %6s %8s %8s %8s %8s %8s" slice corner pin slew inside slice top]]
  foreach corner {slow fast} {
    set top [mean_clock_arrival clk $corner]
    foreach inst [macro_instances] {
      set pin [$inst getName]/$slice_clock_pin
      set arrival [clock_arrival $pin $corner]
      set slew [get_property [get_pins $pin] actual_rise_transition_max]
      set inside [slice_insertion $corner $slew]
      lappend lines [format "%-20s %6s %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $corner \
        $arrival $slew $inside [expr {$arrival + $inside}] $top]
    }
  }
  write_report $name [join $lines "\n"]
}

# constraints with the clock tree built
# The slices' test pins held by case analysis draw one warning (STA-3793) at the first timing update of
# a session. The constraints are read and timed once before the checked read, so that the check sees
# only faults of the constraints themselves.
proc read_tree_constraints {} {
  read_sdc $::sdc_func
  worst_slack -max
  set ::clock_tree_built 1
  read_constraints $::sdc_func
  set_propagated_clock [all_clocks]
}

# outline
# Two rows of slices face a spine across the full width. The die is a 2:1 rectangle whose height is a
# whole number of rows, and the channels between the slices of a row take what the width leaves.
set floorplan_aspect 2.0
set floorplan_aspect_tolerance 0.02
set channel_max 12.0
set macro_keepout 2.16
# Rows, and the spine's M5 straps cut back to them, end 16 rows short of the slices' pin edges, so
# that wires from pins one track apart have room to turn onto M4.
set pin_edge_keepout 4.32
set utilization_max 0.60

# pins by edge
set pin_edges {
  west {clk rst_n key_valid key_data* key_ready}
  east {hdr_*}
  north {apb_* scan_en test_mode scan_in* scan_out*}
}

# spine regions, filled to about a third
set region_density 0.35
# free rows between the east box and the header pins, for the port buffers
set port_buffer_strip 4.32

# routing
set routing_layer_min M2
set routing_layer_max M7
set supply_layers {M8 M9}
set macro_layer_max M5

# bumps
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 2.0

# placement
set place_density 0.6

# clock tree
set clock_wire_layer M5
set clock_layer_min M4
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# Unbounded, the tree builder spends skew on setup, and the tree then took twice the hold buffers.
set clock_max_skew 30
set clock_trunk_layers M6-M7
set slice_clock_pin clk

# timing repair, in ps
# Hold is repaired to just under zero slack. At a margin of zero or more, and still at -0.01 ps, the
# repair pads every endpoint that meets hold narrowly: at the route stage a margin of 5 ps took 2,203
# buffers for 68 failing endpoints, and -0.01 ps took 1,742 for 2. The ECO stage mends what
# extraction then finds. Each ps of margin on the 192 key inputs would cost their setup as much.
set setup_margin 10
set hold_margin -0.1
# An ECO round that leaves hold below zero is followed by one with this margin, which pads the
# narrowly met endpoints too but leaves no miss.
set eco_hold_guard 2
set hold_buffer_percent 60
set fence_repair_buffers 1

# global route
set overflow_limit 10

# Flat timing counts the port budgets from the mean clock arrival over the slices' registers as well as
# the top's. The tree matches the top's registers to the slices' latest registers, which the view's
# insertion delay gives, so the top's registers come later than the slices' mean (2.1 to 13.5 ps at FF
# on the layouts of record Recovery of clock latency, hold and repair buffers), and the key and scan
# inputs meet hold that much worse in flat timing. The repairs after the clock tree count them that
# much earlier: the key inputs by 5 ps, which their setup pays, and the scan inputs, whose setup has
# half a period, by 15 ps; the scan inputs missed by up to 2.2 ps in flat timing at 5 ps.
set key_input_hold_margin 5
set scan_input_hold_margin 15
proc hold_inputs_early {} {
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -min [expr {-$::key_input_hold_margin}] [get_ports {key_valid key_data[*]}]
  set ports {}
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ni {scan_in[78] scan_in[79]}} { lappend ports $port }
  }
  set_input_delay {*}$reference -min [expr {-$::scan_input_hold_margin}] $ports
}

# scan
# Chains 64 to 77 take the core flops and 78 and 79 the apb_pclk flops; the constraints follow this split.
set scan_chain_ports {clk {64 77} apb_pclk {78 79}}
set scan_chain_max 600
set async_inputs {rst_n apb_presetn}

# The registers at both ends of the chains through the slices shift in both modes, so they stay out of
# the top's own chains.
set scan_pipeline {chain_head* chain_tail*}
