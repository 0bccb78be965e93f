# ============================================================================
# detail_place.tcl  Pad buffers, repair, spare groups and legal placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_gpl
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Buffers beside the pads
# ----------------------------------------------------------------------------

# Every signal pad gets one buffer on its core side, put at the core edge in
# front of the pad. Clock inputs are left to the clock tree. The forwarded
# adc_sclk is a clock source too, but an output, and takes its buffer like
# adc_cnv, which is timed against it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inset   5.0
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# Point at the core edge in front of a pad
proc pad_front {pad} {
  global core_x0 core_y0 core_x1 core_y1 inset dbu
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  list [expr {min(max($x, $core_x0 + $inset), $core_x1 - $inset)}] \
       [expr {min(max($y, $core_y0 + $inset), $core_y1 - $inset)}]
}

set buffered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPadIn* $master]} {
    set core_pin p2c
  } elseif {[string match sg13g2_IOPadOut* $master]} {
    set core_pin c2p
  } else {
    continue
  }
  set port_net [[$inst findITerm pad] getNet]
  if {$core_pin eq "p2c" && $port_net ne "NULL" && [$port_net getName] in $clock_ports} {
    continue
  }
  set net [[$inst findITerm $core_pin] getNet]
  if {$net eq "NULL"} {
    continue
  }

  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location [pad_front $inst] -buffer_name pad_buffer -net_name pad_net
  incr buffered
}
puts "pad buffers: $buffered"

# The test clock selects take the clock pads' nets at their A0 pins. The
# clock tree starts after them, so the wire from the pad is not repaired,
# and a select placed near its sinks leaves that wire long enough to miss
# the clock slew limit. Each select is put at the core edge in front of its
# pad instead.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
    continue
  }
  set port_net [[$inst findITerm pad] getNet]
  if {$port_net eq "NULL" || [$port_net getName] ni $clock_ports} {
    continue
  }
  lassign [pad_front $inst] x y
  foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A0" &&
        [string match sg13g2_mux2* [[$load getMaster] getName]]} {
      $load setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
    }
  }
}
if {$moved != 2} {
  error "test clock selects moved to their pads: $moved, expected 2"
}
puts "test clock selects moved to their pads: $moved"

# A forwarded clock leaves through an output pad from a divider register,
# and the data outputs timed against it (adc_cnv against adc_sclk) need
# hold buffers at the fast corner that cost about 2.5 times their delay in
# setup at the slow one. A register placed away from its pad drives the pad
# through a chain of repair inverters, whose delay scales less than that of
# the hold buffers, so the register is put in front of its pad, where the
# pad buffer is.
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
    continue
  }
  set port_net [[$inst findITerm pad] getNet]
  if {$port_net eq "NULL" || [$port_net getName] ni $clock_ports} {
    continue
  }
  set cell [[[[$inst findITerm c2p] getNet] getFirstOutput] getInst]
  while {[$cell findITerm CLK] eq "NULL"} {
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "no register behind the forwarded clock [$port_net getName]: [$cell getName] has [llength $inputs] inputs"
    }
    set cell [[[[lindex $inputs 0] getNet] getFirstOutput] getInst]
  }
  lassign [pad_front $inst] x y
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts "forwarded clock [$port_net getName]: register [$cell getName] moved to its pad"
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------

# Every SRAM output is registered with no logic in between. The global
# placer pulls each read register toward its loads, and in the west column
# it left some on the back side of their SRAM, 85 um from the pin but over
# 1 mm of routed wire round the macro (175 fF on A_DOUT, whose limit is
# 64 fF). Each read register is put in front of its pin, in the first row
# outside the halo, and legalization spreads them along the pin edge.
set read_registers 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend registers [$load getInst]
      }
    }
    if {[llength $registers] != 1} {
      error "[$sram getName]/[[$iterm getMTerm] getName] drives [llength $registers] register D pins, expected 1"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    }
    [lindex $registers 0] setLocation $x $y
    incr read_registers
  }
}
puts "SRAM read registers moved to their pins: $read_registers"

# ----------------------------------------------------------------------------
# SRAM tie groups
# ----------------------------------------------------------------------------

# Synthesis ties every constant SRAM input to one tie cell. Each run of
# sram_tie_group neighbouring pins gets a tie cell of its own in front of
# them, and the group nets are kept from repair, which would split them
# into a tie cell a pin.
set sram_ties 0
set tie_nets {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  set tied {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      set pin [$iterm getBBox]
      lappend tied [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin] [$pin yMax] $iterm $driver]
    }
  }
  set tied [lsort -integer -index 0 $tied]
  for {set first 0} {$first < [llength $tied]} {incr first $sram_tie_group} {
    set group [lrange $tied $first [expr {$first + $sram_tie_group - 1}]]
    lassign [lindex $group [expr {[llength $group] / 2}]] x pin_y0 pin_y1 iterm driver
    if {$pin_y0 - [$box yMin] < [$box yMax] - $pin_y1} {
      set y [expr {[$box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    }
    set master [$driver getMaster]
    set output [lindex [lmap term [$master getMTerms] {expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}}] 0]
    set tie [odb::dbInst_create $block $master "sram_tie_$sram_ties"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_tied_$sram_ties"]
    [$tie findITerm $output] connect $net
    foreach entry $group {
      set load [lindex $entry 3]
      $load disconnect
      $load connect $net
    }
    lappend tie_nets [$net getName]
    incr sram_ties
  }
}
global_connect
set_dont_touch [get_nets $tie_nets]
puts "SRAM tie cells: $sram_ties"

# ----------------------------------------------------------------------------
# Trees of the widest nets
# ----------------------------------------------------------------------------

source $flow_dir/fanout_trees.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Legalized once before repair, because cells that the placer left in a
# full region can move far and their nets need repair after that.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# Setup repair on estimated wires, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------

source $flow_dir/spares.tcl
check_placement -verbose

save_stage 3_dpl
write_verilog $results_dir/placed.v

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $results_dir/3_dpl_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report_file
report_wns -digits 3
report_tns -digits 3
report_slew_violations placed
report_wns -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_design_area
