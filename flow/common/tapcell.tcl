# Tap cells

source $::env(PROJECT)/flow/common/open.tcl
open_stage 2_1_floorplan

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_tapcell
