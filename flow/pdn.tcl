# ----------------------------------------------------------------------------
# pdn.tcl  Rails, M8/M9 mesh and memory straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start pdn

read_libraries
read_db $build_dir/scan.odb
set_layer_values

# ============================================================================
# Nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The M1 and M2 rails are joined and reach the mesh through M2 to M9 stacks
# wherever an M9 strap of their net crosses them. Each M8 strap runs midway
# between two rails and takes no vias from them. It joins only the M9 straps
# and the memory straps.
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 {*}[dict_args $mesh_m8] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[dict_args $mesh_m9] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} {*}[dict_args $rail_stack]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Memory grid
# ============================================================================
# The memories have their supply on M4: M5 straps cross those pins and rise
# to the M8 mesh.
define_pdn_grid -name memories -macro -cells $ram_masters -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 {*}[dict_args $macro_m5]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
stage_end pdn
