# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# top mesh
# Each net repeats every 11.2 um on M8 and M9, so every 16 um bump pad covers a strap of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 11.2 -offset 2.8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 11.2 -offset 2.8 -extend_to_boundary
# The stacked vias pass V6, whose cuts need 0.078 um of pitch to keep their spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# Cuts between M8 and M9 at 0.114 um keep the wires legal in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# The slice brings VDD and VSS out on M5 straps, joined to the M8 mesh wherever they cross.
define_pdn_grid -name slices -macro -cells scc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen
