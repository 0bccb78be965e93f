# ============================================================================
# floorplan.tcl  L-shaped core, keep-out and SRAM placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

read_verilog $netlist
link_design $design
load_constraints

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The rows stop one ring band short of the keep-out, so that the core ring
# can turn around the notch without entering it.
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set notch_x  [expr {$core_x0 + $keepout_x0 - $ring_band_x}]
set notch_y  [expr {$core_y0 + $keepout_y1 + $ring_band_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0  $die_width 0  $die_width $die_height  0 $die_height] \
  -core_area [list $core_x0 $core_y0  $notch_x $core_y0  $notch_x $notch_y \
                   $core_x1 $notch_y  $core_x1 $core_y1  $core_x0 $core_y1]

# Tracks on the cell grid (sites of 0.48 um, rows of 9 x 0.42 um) from the
# die origin. The platform's own tracks miss the pins of the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Southeast keep-out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout [list [expr {$core_x0 + $keepout_x0}] $core_y0 \
                  $core_x1 [expr {$core_y0 + $keepout_y1}]]

create_blockage -region $keepout

# Every metal and cut layer, supply wires included
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
  }
}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
if {[llength $macros] != [expr {[llength $macro_places] / 4}]} {
  error "found [llength $macros] SRAM macros, expected [expr {[llength $macro_places] / 4}]"
}

foreach {key orient x y} $macro_places {
  set matches {}
  foreach macro $macros {
    if {[string first $key [string map {\\ {}} [get_full_name $macro]]] >= 0} {
      lappend matches [get_full_name $macro]
    }
  }
  if {[llength $matches] != 1} {
    error "macro $key matches [llength $matches] instances"
  }
  set name [lindex $matches 0]
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name $orient at [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Nets between the halves of the west column and the logic east of it turn
# around the macro ends, where the gcells that the macros cover leave few
# vertical tracks. The rows stop short of a corridor beside each pair, so
# that no cell, and no local net, takes those tracks.
set corridor_rows 0
foreach {x0 y0 x1 y1} $column_corridors {
  set cx0 [expr {round(($core_x0 + $x0) * $dbu)}]
  set cy0 [expr {round(($core_y0 + $y0) * $dbu)}]
  set cx1 [expr {round(($core_x0 + $x1) * $dbu)}]
  set cy1 [expr {round(($core_y0 + $y1) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
      continue
    }
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    lassign [$row getOrigin] x y
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($cx0 - $x) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$x + int(ceil(($cx1 - $x) / double($pitch))) * $pitch}]
    set right_sites [expr {($x_end - $right_x) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right_sites $pitch
    }
    incr corridor_rows
  }
}
puts "corridor cuts $corridor_rows rows"

# ----------------------------------------------------------------------------
# Channels between pin edges
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer out of the channels, so that their
# tracks stay free for the SRAM nets. Legalization, repair, decap, spare
# cells and antenna diodes can still use the sites along the pins. A density
# cap (-max_density) is not used, because the legalizer treats its area as
# blocked and the channels stay empty of decap and diodes as well.
foreach {name x0 y0 x1 y1} $channels {
  create_blockage -soft -region [list \
    [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}

# The west strip beside the column ends in the same way
foreach {x0 y0 x1 y1} $column_ends {
  create_blockage -soft -region [list \
    [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}

save_stage 2_floorplan
