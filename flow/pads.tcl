# ============================================================================
# pads.tcl  Pad ring, corners, I/O filler and bond pads
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 2_floorplan

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

set pad_offset [expr {$seal_ring_room + $bond_pad_room}]

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# ----------------------------------------------------------------------------
# Pads on evenly spaced sites
# ----------------------------------------------------------------------------

# Each edge is cut into equal sites between the corner cells, and a pad sits
# in the middle of its site.
set row_start [expr {$pad_offset + $pad_depth}]
set rows(north) [list IO_NORTH [expr {$die_width - 2 * $row_start}]]
set rows(south) [list IO_SOUTH [expr {$die_width - 2 * $row_start}]]
set rows(west)  [list IO_WEST  [expr {$die_height - 2 * $row_start}]]
set rows(east)  [list IO_EAST  [expr {$die_height - 2 * $row_start}]]

# Netlist names keep the escapes of the source (g_pad_pwm_north\[0\].u_pad)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set pad_name([string map {\\ {}} [$inst getName]]) [$inst getName]
  }
}

foreach edge {north south west east} {
  lassign $rows($edge) row length
  set sites $pad_sites($edge)
  set pitch [expr {$length / [llength $sites]}]
  set index 0
  foreach name $sites {
    if {$name ne "-"} {
      if {![info exists pad_name($name)]} {
        error "pad $name not found in the netlist"
      }
      set inst  [$block findInst $pad_name($name)]
      set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
      set start [expr {round($row_start + ($index + 0.5) * $pitch - $width / 2)}]
      place_pad -row $row -location $start $pad_name($name)
    }
    incr index
  }
  puts [format "pads %-5s %2d sites at %.3f um" $edge [llength $sites] $pitch]
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_filler_cells
}

# Supply rails of the pad ring, named before the abutted rails are joined
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_room}]] \
  [lmap name [array names pad_name] {set pad_name($name)}]

# ----------------------------------------------------------------------------
# Port pins on Metal5
# ----------------------------------------------------------------------------

# The bond pad joins Metal2 to TopMetal2 over its whole area, so each signal
# port pin moves from TopMetal2 down to Metal5 inside it. Signals may not
# end above Metal5, and the supply ports stay on TopMetal2.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      set new_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $new_pin $pin_layer {*}$box
      $new_pin setPlacementStatus FIRM
      incr moved
    }
  }
}
puts "port pins on [$pin_layer getName]: $moved"

remove_io_rows

save_stage 2_pads
