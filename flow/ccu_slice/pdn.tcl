# ccu_slice power grid

source $::env(PROJECT)/flow/common/open.tcl
open_stage 2_2_tapcell

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the block's supply pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 bars across the whole macro, so M5 straps over
# each macro pick them up and join the core M6 straps. The grid's halo is
# half the row cut, because a halo that ends on the last row's rail keeps the
# core straps off that rail: the VSS rail along a tag macro's south edge was
# fed only from its ends and dropped 1.41% (run slice-signoff-3).
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macros \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
