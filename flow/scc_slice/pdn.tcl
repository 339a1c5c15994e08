add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M5 straps are the slice's supply pins, joined by the top from M6. They run over the macros too,
# where they meet the macros' own M4 supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $macro_keepout
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
