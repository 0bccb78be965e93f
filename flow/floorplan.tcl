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

source $platform_dir/make_tracks.tcl
align_tracks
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

# ----------------------------------------------------------------------------
# Channel density caps
# ----------------------------------------------------------------------------

# Capped from the start so that decap, spare cells and antenna diodes still
# find sites along the SRAM pin edges after timing repair.
foreach {name x0 y0 x1 y1 cap} $channel_caps {
  create_blockage -max_density $cap -region [list \
    [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}

save_stage 2_floorplan
