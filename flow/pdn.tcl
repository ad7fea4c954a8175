source [file join [file dirname [info script]] setup.tcl]
load_design pins

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as the platform has them, then
# M7 straps under an M8 and M9 mesh that carries nothing else. The block
# is fed at its M9 straps.
set strap_pitch $::env(PDN_STRAP_PITCH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.544 \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]

# The default vias between M6 and M7 stand 34 nm apart against a rule of
# 45, and those between M8 and M9 break the spacing of the wide metal:
# both get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' own supply bars lie on M4. The core's M5 straps run over
# them, so the macro grid only adds the vias up to M5.
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
