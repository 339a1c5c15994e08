source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
# abstracts of hardened blocks, for a picture of the level above them
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# cells and macros without taps and supply straps, a tenth of a micron to the pixel
set plain {-display_option {{Instances/Physical/*} false}}
save_image -resolution 0.1 {*}$plain -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)

# wire demand estimated from the placement; macros read as full because they block M1 to M4
if {[info exists ::env(HEAT_IMAGE)]} {
  save_image -resolution 0.1 {*}$plain -display_option {{Nets/*} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(HEAT_IMAGE)
}
