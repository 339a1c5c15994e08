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

# outline
# Two rows of slices face a spine across the full width. The die is a 2:1 rectangle whose height is a
# whole number of rows, and the channels between the slices of a row take what the width leaves.
set floorplan_aspect 2.0
set floorplan_aspect_tolerance 0.02
set channel_max 12.0
set macro_keepout 2.16
set utilization_max 0.60

# pins by edge
set pin_edges {
  west {clk rst_n key_valid key_data* key_ready}
  east {hdr_*}
  north {apb_* scan_en test_mode scan_in* scan_out*}
}

# spine regions, filled to about a third
set region_density 0.35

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

# scan
# Chains 64 to 77 take the core flops and 78 and 79 the apb_pclk flops; the constraints follow this split.
set scan_chain_ports {clk {64 77} apb_pclk {78 79}}
set scan_chain_max 600
set async_inputs {rst_n apb_presetn}

# The registers at both ends of the chains through the slices shift in both modes, so they stay out of
# the top's own chains.
set scan_pipeline {chain_head* chain_tail*}
