# l2_bank power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 over the SRAM supply pins

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)

read_libraries $macro_masters
read_db $::env(PREVIOUS)

# supply nets
# The SRAMs' array supply joins the periphery supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the partition's supply pins, for the top's TopMetal2 straps to land on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supply pins stand upright on Metal4: VDD! in a band 38.8 um deep along the pin
# edge, VDDARRAY! over the rest of the height and VSS! over all of it. Metal5 strap pairs at
# a 15 um pitch over the whole macro cross all three, three of them within the band.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -spacing 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $out grid
