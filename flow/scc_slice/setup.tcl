source flow/lib/platform.tcl
source flow/lib/common.tcl

set design scc_slice
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/scc_slice"}]
set netlist [file join $build_dir synth scc_slice.v]
set sdc_func flow/scc_slice/func.sdc

# outline
# The outline is frozen at 187.92 x 125.28 um (1.5:1), the smallest at which the netlist routed
# without overflow (run records Slice routing study and Slice at the frozen outline). The required
# 50% of the scan netlist (158.76 x 105.84 um) does not route and stands as a listed miss.
# SLICE_OUTLINE (die width and height) overrides it for a study, and an empty SLICE_OUTLINE derives
# the outline from the netlist at the target utilization.
set outline [expr {[info exists ::env(SLICE_OUTLINE)] ? $::env(SLICE_OUTLINE) : {187.92 125.28}}]
set floorplan_aspect 1.5
set target_utilization 0.50
set core_margin 1.08
set outline_step 1.08

# floorplan check
# The placed limit keeps room for port buffers, the clock tree and repair at the required outline,
# where the scan netlist fills 50% and the placed slice about 54%.
set floorplan_aspect_tolerance 0.02
set utilization_max 0.55
set pin_edges {
  south {clk rst_n cmd_* cand_* evt_* scan_en test_mode scan_in* scan_out*}
}
set supply_layers {M5}
set macro_layer_max M4
# channel widths as the floorplan splits the free width of the frozen outline, the last channel
# taking what the rounding of the others to the site width leaves; the channels hold logic, unlike
# the top's
set channel_widths {13.77 13.77 24.84}

# routing
# M1 is open to signal routes because the channels between the macros are short of vertical tracks.
set routing_layer_min M1
set routing_layer_max M5
set clock_layer_min M3
set overflow_limit 10
set pin_layer M5
set pin_width 0.024
set pin_length 0.168

# power grid
set strap_layer M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# macro row
# The macros stand upright against the north edge with their pins facing a channel. From west to
# east: way 0 wide | channel 0 | way 0 narrow pair, way 1 narrow pair | channel 1 | way 1 wide,
# template pair | channel 2 | third template. MY turns the pins to the east.
set macro_row {
  way0_wide     {fakeram_256x128 g_way*0*.way.ram_a.ram MY}
  channel0      {}
  way0_narrow   {fakeram_256x64 g_way*0*.way.ram_b_*.ram R0}
  way1_narrow   {fakeram_256x64 g_way*1*.way.ram_b_*.ram MY}
  channel1      {}
  way1_wide     {fakeram_256x128 g_way*1*.way.ram_a.ram R0}
  template_pair {fakeram7_64x256 {templates.g_ram*0*.ram.ram templates.g_ram*1*.ram.ram} MY}
  channel2      {}
  template_last {fakeram7_64x256 templates.g_ram*2*.ram.ram R0}
}

# wires that leave each channel's mouth, counted on a placement with the ways fenced (500, 570 and
# 1020), set the first split of the free width
# Channels 0 and 1 each face 548 macro pins and need the same width. At 178.2 x 118.8 um global routing
# overflowed on M4 along the pin walls of channel 0 at 10.15 um, of channel 1 at 11.23 um and of
# channel 2 at 19.39 um (run record Slice at the frozen outline).
set channel_wires {channel0 570 channel1 570 channel2 1020}
set macro_keepout 1.08
# Stacked macros stand 20 M4 tracks apart. Abutted, a wire to the end pin of one macro met the other
# macro's obstruction, and four tracks apart the pins of both crowded the same gcells (3 and 26
# router markers at the frozen outline).
set macro_stack_gap 0.96

# placement
# Fences keep each way's logic in its own channel, which cuts the wires between channels. At the
# required outline they cost about 400 ps, because the channels there are too narrow for the logic,
# so SLICE_FENCES=0 turns them off for a study.
set place_density 0.62
set channel_fences [expr {[info exists ::env(SLICE_FENCES)] ? $::env(SLICE_FENCES) : 1}]

# clock tree
set macro_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# The macro branch's trunk and risers take a repeater every 70 um under the macro row. Shorter steps
# added stages, and BUFx24 slowed the stage ahead of it more than it sped its own.
set sram_trunk_buffer BUFx16f_ASAP7_75t_L
set sram_trunk_step 70
set sram_mouth_depth 4.0
set clock_trunk_layers M4-M5
set hold_buffer_percent 60

# hold delay cells
# HB3xp67 and HB4xp67 delay 21 to 34 ps a cell at FF, against 11 to 16 ps for BUFx2, and their pins
# stand at the cell ends as the buffers' do. The platform keeps them out of layout together with the
# crowded xp logic cells, so the stages that repair hold allow these two again.
set hold_delay_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# timing repair, in ps
# Hold is repaired with a margin at the clock tree stage because flat timing at the top reads hold
# inside the slice a few ps worse. On global routes a margin of zero or more also pads ends that meet
# hold narrowly, about 950 buffers for 64 ends under 10 ps, so that stage pads only the ends that miss.
set setup_margin 10
set tree_hold_margin 10
set hold_margin -0.1
# An ECO round that leaves hold below zero is followed by one with this margin, which pads the
# narrowly met endpoints too but leaves no miss.
set eco_hold_guard 2

# pins, all on the south edge
set command_pins {clk rst_n cmd_valid cmd_write cmd_target* cmd_addr* cmd_data* scan_en test_mode scan_in* scan_out*}
set command_margin 2.0
set template_master fakeram7_64x256
set candidate_middle {cand_valid cand_hit cand_priority* evt_* cand_spi* cand_si* cand_len* cand_flags*}

# scan: eight chains on the core clock; rst_n arrives synchronized, so no input is asynchronous
set scan_chain_ports {clk {0 7}}
set scan_chain_max 600
set async_inputs {}
