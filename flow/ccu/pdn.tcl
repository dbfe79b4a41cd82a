# ccu power grid

source $::env(PROJECT)/flow/common/open.tcl
open_stage 2_2_tapcell

# Connect the supplies
# The slices' own VDD pin is the switched array supply at this level.
add_global_connection -net VDD_ARR -inst_pattern {^u_slice[0-5]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_slice[0-5]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ARR

# Spine and channel grid
# M1 and M2 follow the rows, and M5 and M6 feed the spine rows as in the
# kit's own grid. M7 carries VDD and VSS over the spine and channels.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -nets {VDD VSS} -extend_to_boundary

# Join the array columns across the spine
# Every fourth M8 strap in the spine and channels is VDD_ARR. It meets the
# VDD_ARR straps of M9 that run through the spine, so the three slice columns
# form one VDD_ARR net in metal rather than three islands.
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 1.35 \
  -nets {VDD VSS VDD_ARR VSS} -extend_to_boundary

# Lay the M9 mesh over the whole die
# Every 10.8 um holds one strap each of VDD and VDD_ARR and two of VSS, so
# any 16 um bump covers a strap of its own net wherever it stands. VSS runs
# unbroken from the slices through the spine, which joins the ground of both
# domains in metal.
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 1.35 \
  -nets {VDD VSS VDD_ARR VSS} -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# Space the cuts above M6
# pdngen's default via arrays break the V6 and V8 spacing rules of the deck,
# so these connections get an explicit cut pitch.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# M7 straps cross the slices' M6 straps, and M8 above them carries only
# VDD_ARR and VSS up to the mesh.
define_pdn_grid -name slices -macro -instances $slice_instances -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -nets {VDD_ARR VSS}
add_pdn_stripe -grid slices -layer M8 -width 1.6 -pitch 5.4 -offset 1.35 -nets {VDD_ARR VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen

# Check that every supply reaches its pins and the stage fails otherwise
foreach net {VDD VDD_ARR VSS} {
  check_power_grid -net $net
}

save_stage 2_floorplan
