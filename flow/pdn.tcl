# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width_um -pitch $topmetal1_pitch_um \
    -offset [expr {$topmetal1_pitch_um / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# sram grid
# Metal5 stripes cross the macros' upright Metal4 supply pins and join the
# TopMetal1 stripes above.
set sram_masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
define_pdn_grid -macro -name sram_grid -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $metal5_width_um -pitch $macro_metal5_pitch_um \
    -offset $macro_metal5_offset_um
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
