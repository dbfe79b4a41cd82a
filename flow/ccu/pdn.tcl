# ccu power grid

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/ccu/bands.tcl
open_stage 2_2_tapcell

# Name the taps of the edge bands
# Every cell in the bands carries the edge prefix, so that one connection
# rule by name puts it on VDD_ARR, later cells included.
rename_edge_cells

# Connect the supplies
# The slices' own VDD pin is the switched array supply at this level, and so
# is every cell of the edge bands.
add_global_connection -net VDD_ARR -inst_pattern {^u_slice[0-5]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_ARR -inst_pattern "^$edge_prefix.*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern "^(?!u_slice\[0-5\]$|$edge_prefix).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ARR
set_voltage_domain -name ARR_SOUTH -region arr_edge_south -power VDD_ARR -ground VSS
set_voltage_domain -name ARR_NORTH -region arr_edge_north -power VDD_ARR -ground VSS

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
# form one VDD_ARR net in metal rather than three islands. The pattern runs
# over 21.6 um, so that the two straps crossing each edge band are VDD_ARR
# and VSS at both die edges.
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.1 -pitch 21.6 -offset 1.35 \
  -nets {VDD_ARR VSS VDD VSS VDD VSS VDD_ARR VSS} -extend_to_boundary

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

# Edge band grid
# The bands' rails come up to M7 straps set between the spine's, which meet
# M8 straps along each band and then the VDD_ARR and VSS straps of the M9
# mesh. The spine's grid runs its M8 and M9 straps across the bands too, and
# pdngen joins no layer of another grid (PDN-0113), so each band repeats the
# mesh's straps of its own nets where they lie. Offsets count from each
# region's lower edge to a strap's centre. The signal pins of the band edges
# are on M5, which carries no strap here.
set band_m8_offset {south 1.62 north 2.43}
foreach side {south north} {
  set grid edge_$side
  define_pdn_grid -name $grid -voltage_domains ARR_[string toupper $side]
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4 -nets {VDD_ARR VSS}
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 \
    -offset [dict get $band_m8_offset $side] -nets {VDD_ARR VSS}
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M7}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# Join each band's M8 straps to the M9 mesh
# The M9 straps of the spine's grid run across the bands, and pdngen adds no
# via between two grids, so each crossing of a band's M8 strap with an M9
# strap of its net gets a copy of the mesh's own M8 to M9 via.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set block [ord::get_db_block]
set bands [edge_bands]
proc in_band {box} {
  global bands
  foreach band $bands {
    if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
      return 1
    }
  }
  return 0
}
foreach name {VDD_ARR VSS} {
  set net [$block findNet $name]
  set template {}
  set band_m8 {}
  set m9 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$template eq "" && [via_layers $box] eq {M8 M9} && ![in_band $box]} {
          set template [list [$box getBlockVia] $swire]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [in_band $box]} {
        lappend band_m8 $box
      } elseif {$layer eq "M9"} {
        lappend m9 $box
      }
    }
  }
  if {$template eq "" || ![llength $band_m8]} {
    error "$name: no M8 to M9 via to copy, or no M8 strap in the bands"
  }
  lassign $template via swire
  set added 0
  foreach strap $band_m8 {
    set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    foreach column $m9 {
      if {[$column xMin] < [$strap xMin] || [$column xMax] > [$strap xMax]
          || [$column yMin] > [$strap yMin] || [$column yMax] < [$strap yMax]} {
        continue
      }
      odb::dbSBox_create $swire $via [expr {([$column xMin] + [$column xMax]) / 2}] $y STRIPE
      incr added
    }
  }
  puts "$name: $added M8 to M9 vias in the edge bands"
}

# Check that every supply reaches its pins and the stage fails otherwise
foreach net {VDD VDD_ARR VSS} {
  check_power_grid -net $net
}

save_stage 2_floorplan
