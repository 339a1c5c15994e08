# asap7 kit as installed with the flow scripts; nothing here is copied into the project
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# vt flavours: lvt is the base, slvt is allowed on a share of the cells
set vt_flavours {LVT SLVT}
set vt_suffix {LVT L SLVT SL}

proc cell_lefs {} {
  global lef_dir vt_flavours vt_suffix
  lmap vt $vt_flavours { file join $lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
}

# corner is SS, TT or FF
proc cell_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    lappend libs [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}

# cell layouts and the layer map for the gds merge
proc cell_gds {} {
  global platform_dir vt_flavours vt_suffix
  lmap vt $vt_flavours { file join $platform_dir gds asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds }
}
set layer_tech [file join $platform_dir KLayout asap7.lyt]

# sram macros have one typical view, used at every corner
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
proc macro_lefs {} { lmap name $::macro_masters { file join $::lef_dir $name.lef } }
proc macro_libs {} { lmap name $::macro_masters { file join $::lib_dir $name.lib } }

# physical cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# every flavour's own fill, since a row takes the implant of the cells beside the gap
set filler_cells {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# parasitic extraction rules
set rc_rules [file join $platform_dir rcx_patterns.rules]

# cells kept out of mapping
# The x1p and xp sizes crowd the pins, and DFFHQx4 and the other plain flops have no scan twin.
# FAx1 is kept out because its sum output is slow at the slow corner: the hash and syndrome trees
# mapped onto it missed the clock by 166 ps after placement, against 28 ps with XOR gates.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# cells kept out of repair; scan flops may be resized once the swap has placed them
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
