# ============================================================================
# pdn.tcl  Core ring, straps and SRAM grids
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_scan

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring follows the L of the rows, and its notch side runs in the band
# left free between the rows and the keep-out. Its vertical sides are on
# TopMetal1 and its horizontal sides on TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_widths -spacings $ring_spacings -core_offsets $ring_core_offset \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring

# Metal5 runs along the rails, so its straps lie in the middle of a row and
# join the grid through TopMetal1 only. A strap over a rail takes the rail's
# via stack to TopMetal1 away and would need a via array along the whole row,
# which closes Metal2 to Metal4 there. Straps wider than 1.2 um leave no room
# for the via stacks of the rails on either side, and rows lose their vias.
set metal5_offset  [expr {($metal5_vdd_row + 0.5) * $row_height - $metal5_strap_width / 2}]
set metal5_spacing [expr {($metal5_vss_row - $metal5_vdd_row) * $row_height - $metal5_strap_width}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_strap_pitch -offset $metal5_offset -spacing $metal5_spacing \
  -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of every SRAM
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Core ring turned around the notch
# ----------------------------------------------------------------------------

# pdngen draws the ring around the bounding box of the L. Every supply shape
# between the notch corner of the rows and the pad ring is cut away, and each
# ring is closed again in the band between the rows and the keep-out, so that
# neither the keep-out nor the reserved pad sites see a supply wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

set pad_inner [expr {$seal_ring_room + $bond_pad_room + $pad_depth}]
set notch_x   [dbu [expr {$core_x0 + $keepout_x0 - $ring_band_x}]]
set notch_y   [dbu [expr {$core_y0 + $keepout_y1 + $ring_band_y}]]
set far_x     [dbu [expr {$die_width - $pad_inner}]]
set far_y     [dbu $pad_inner]
set ring_x1   [dbu [expr {$core_x0 + $core_width}]]
set ring_y0   [dbu $core_y0]

proc replace_box {swire box x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 \
      [$box getWireShapeType]
  }
  odb::dbSBox_destroy $box
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set corner_via {}
  set swire [lindex [$net getSWires] 0]

  # Offsets and widths of the horizontal sides from the south side of the
  # ring, and of the vertical sides from its east side
  foreach box [$swire getWires] {
    if {[$box getWireShapeType] ne "RING"} {
      continue
    }
    if {[$box isVia]} {
      set corner_via [$box getBlockVia]
    } elseif {[$box yMax] <= $ring_y0 && [$box getDX] > [$box getDY]} {
      set offset_y [expr {$ring_y0 - [$box yMax]}]
      set width_y  [$box getDY]
      set horizontal_layer [$box getTechLayer]
    } elseif {[$box xMin] >= $ring_x1 && [$box getDY] > [$box getDX]} {
      set offset_x [expr {[$box xMin] - $ring_x1}]
      set width_x  [$box getDX]
      set vertical_layer [$box getTechLayer]
    }
  }
  set clip_x [expr {$notch_x + $offset_x + $width_x}]
  set clip_y [expr {$notch_y - $offset_y - $width_y}]

  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box xMax] <= $notch_x || [$box yMin] >= $notch_y ||
          [$box xMin] >= $far_x || [$box yMax] <= $far_y} {
        continue
      }
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
      } elseif {[$box getWireShapeType] eq "RING"} {
        if {[$box getDX] > [$box getDY]} {
          replace_box $sw $box [$box xMin] [$box yMin] $clip_x [$box yMax]
        } else {
          replace_box $sw $box [$box xMin] $clip_y [$box xMax] [$box yMax]
        }
      } elseif {[$box getDY] > [$box getDX]} {
        replace_box $sw $box [$box xMin] $notch_y [$box xMax] [$box yMax]
      } else {
        replace_box $sw $box [$box xMin] [$box yMin] $notch_x [$box yMax]
      }
    }
  }

  # Notch sides of the ring and their corner vias
  set x0 [expr {$notch_x + $offset_x}]
  set y1 [expr {$notch_y - $offset_y}]
  set south_y0 [expr {$ring_y0 - $offset_y - $width_y}]
  set east_x1  [expr {$ring_x1 + $offset_x + $width_x}]
  odb::dbSBox_create $swire $vertical_layer $x0 $south_y0 $clip_x $y1 RING
  odb::dbSBox_create $swire $horizontal_layer $x0 $clip_y $east_x1 $y1 RING
  set half_x [expr {$width_x / 2}]
  set half_y [expr {$width_y / 2}]
  foreach {x y} [list [expr {$x0 + $half_x}] [expr {$south_y0 + $half_y}] \
                      [expr {$x0 + $half_x}] [expr {$clip_y + $half_y}] \
                      [expr {$east_x1 - $half_x}] [expr {$clip_y + $half_y}]] {
    odb::dbSBox_create $swire $corner_via $x $y RING
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
