source flow/common.tcl
open_checkpoint 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
# The first bump column and row are VDD. The offsets put a VDD strap near
# their centre lines, and the VSS straps fall half a pitch on.
set strap_half [expr {$mesh_width / 2}]
set column_offset [expr {fmod(fmod($centre_x - $core_left, $bump_pitch), $mesh_pitch) - $strap_half}]
set row_offset [expr {fmod(fmod($centre_y - $core_bottom + $bump_pitch / 2, $bump_pitch), $mesh_pitch) - $strap_half}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $rail_strap_pitch -offset 0.5
# M7 straps at the M6 pitch keep the current's way along M6 to half a
# pitch. The dense M8 above leaves each M7 strap only a few um to carry.
add_pdn_stripe -grid core_grid -layer M7 -width 0.288 -spacing 0.288 -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $row_offset
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $column_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Default V6 cuts stand closer than the kit's spacing rule allows.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8} -max_rows $mesh_cuts
# Default V8 arrays break the kit's rules for wide straps.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114 -max_rows $mesh_cuts -max_columns $mesh_cuts

# MACRO GRID
# The macros' supply pins are horizontal M4 bars across each macro. M5 straps
# cross them and climb through M6 and M7 to the mesh.
define_pdn_grid -name macro_grid -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macro_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $rail_strap_pitch -offset 0.5
add_pdn_stripe -grid macro_grid -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {2 * $rail_strap_pitch}] -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macro_grid -layers {M7 M8} -max_rows $mesh_cuts

pdngen

# CHECKS
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_checkpoint 2_pdn
