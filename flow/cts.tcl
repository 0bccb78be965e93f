# ============================================================================
# cts.tcl  Clock trees, SRAM clock taps and timing repair
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_dpl
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Early clock pins off the tree
# ----------------------------------------------------------------------------

# The SRAMs are hung on an earlier tap once the register tree stands, so the
# tree builder must not balance them with the registers. The BIST port has a
# clock pin of its own, which runs with the functional one. Each entry holds
# a name, the clock pins, the net they came from and their advance.
set early_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pins [list $iterm]
  set bist [$inst findITerm A_BIST_CLK]
  if {$bist ne "NULL" && [$bist getNet] ne "NULL"} {
    lappend pins $bist
  }
  lappend early_clocks [list sram [$inst getName] $pins [[$iterm getNet] getName] $sram_clock_advance]
}

# An output pin of clk is timed from the clock pin over the whole tree, the
# register, its test-mode gate and a pad of 4 ns into 5 pF, which leaves
# about 1 ns for the register and its wire. The register in front of each
# such pad is therefore clocked early as well. It is the one register found
# back from the pad within six gates. Buffers and inverters, which slew
# repair adds on the long wire to the pad, don't count as gates.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc output_register {pad} {
  set registers {}
  set cells [list [net_driver [[$pad findITerm c2p] getNet]]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    while {[llength $cells] > 0} {
      set cells [lassign $cells cell]
      if {$cell eq "" || [[$cell getMaster] getType] ne "CORE"} {
        continue
      }
      if {[$cell findITerm CLK] ne "NULL"} {
        lappend registers $cell
        continue
      }
      set drivers {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend drivers [net_driver [$input getNet]]
        }
      }
      if {[llength $drivers] == 1} {
        lappend cells {*}$drivers
      } else {
        lappend next {*}$drivers
      }
    }
    set cells $next
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != 1} {
    return ""
  }
  return [lindex $registers 0]
}

foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set port [[[$pad findITerm pad] getNet] getName]
  set early 0
  foreach pattern $port_clock_ports {
    if {[string match $pattern $port]} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  set register [output_register $pad]
  if {$register eq ""} {
    error "no register found in front of the pad of $port"
  }
  set iterm [$register findITerm CLK]
  lappend early_clocks [list port [$register getName] [list $iterm] [[$iterm getNet] getName] $port_clock_advance]
}

foreach entry $early_clocks {
  foreach iterm [lindex $entry 2] {
    $iterm disconnect
  }
}
puts "clock pins taken off the tree: [llength $early_clocks] SRAMs and output registers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early clock taps
# ----------------------------------------------------------------------------

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Mean arrival at the clk registers, slow corner
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set register_arrival [expr {$register_sum / $register_count}]
puts [format "register clock arrival %.3f ns mean over %d pins" $register_arrival $register_count]

# Taps: outputs of the clock buffers on the clk tree with room for one load
proc clk_taps {source_net} {
  set taps {}
  set nets [list $source_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # The net from the clock pad takes no tap, since the pad drives it weakly
    if {[info exists driver] && $loads < $::cts_cluster_size &&
        [[[$driver getInst] getMaster] getType] eq "CORE"} {
      lappend taps [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]
          && ![string match *_clkbuf_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    unset -nocomplain driver
  }
  return $taps
}

proc driver_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc distance {iterm x y} {
  lassign [pin_center $iterm] pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

proc move_to_tap {buffer_input driver} {
  lassign [pin_center $driver] x y
  [$buffer_input getInst] setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Repeaters every sram_clock_span microns on the way from the tap buffer to
# the clock pins, which keep their edges sharp
proc build_chain {pins label from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::sram_clock_span)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    insert_buffer -load_pins [get_pins $pins] \
      -buffer_cell $::sram_clock_buffer \
      -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
      -buffer_name "${label}_rep_$step" -net_name "${label}_rep_$step"
  }
}

proc drop_chain {label clock_pins tap_buffer} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${label}_rep_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match "${label}_rep_*" [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set output [[$tap_buffer findITerm X] getNet]
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

# Macro outlines, in microns
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Point 1 um outside the edge of the macro that holds the pin
proc pin_front {iterm} {
  lassign [pin_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] / double($::dbu)}]
  set y0 [expr {[$box yMin] / double($::dbu)}]
  set x1 [expr {[$box xMax] / double($::dbu)}]
  set y1 [expr {[$box yMax] / double($::dbu)}]
  set edges [list [list [expr {$x - $x0}] [expr {$x0 - 1.0}] $y] \
                  [list [expr {$x1 - $x}] [expr {$x1 + 1.0}] $y] \
                  [list [expr {$y - $y0}] $x [expr {$y0 - 1.0}]] \
                  [list [expr {$y1 - $y}] $x [expr {$y1 + 1.0}]]]
  lrange [lindex [lsort -real -index 0 $edges] 0] 1 2
}

# A tap faces an SRAM's clock pins where the box between the tap and the
# point in front of the pins holds no macro. The wire from any other tap
# goes round a macro's end, which on a 784 um SRAM puts several hundred
# microns of wire on the last net of the chain and slows the clock edge at
# the pins.
proc tap_faces {driver front} {
  lassign [pin_center $driver] tap_x tap_y
  lassign $front front_x front_y
  set low_x  [expr {min($tap_x, $front_x)}]
  set high_x [expr {max($tap_x, $front_x)}]
  set low_y  [expr {min($tap_y, $front_y)}]
  set high_y [expr {max($tap_y, $front_y)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$low_x < $x1 && $high_x > $x0 && $low_y < $y1 && $high_y > $y0} {
      return 0
    }
  }
  return 1
}

set early_index 0
foreach entry $early_clocks {
  lassign $entry kind owner clock_pins source_name advance
  set label  "${kind}_$early_index"
  set target [expr {$register_arrival - $advance}]
  set pins   [lmap iterm $clock_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set iterm  [lindex $clock_pins 0]
  lassign [pin_center $iterm] pin_x pin_y
  set taps [clk_taps [$block findNet $source_name]]
  if {$kind eq "sram"} {
    set front [pin_front $iterm]
    set facing [lmap tap $taps {expr {[tap_faces [lindex $tap 1] $front] ? $tap : [continue]}}]
    puts "$kind $owner: [llength $facing] of [llength $taps] taps face the clock pins"
    if {[llength $facing] == 0} {
      error "no clock tap faces the clock pins of $owner"
    }
    set taps $facing
  }

  # The buffer sits at its tap and drives the repeated wire to the pins, so
  # that the tap net keeps its length. Each round predicts the pin arrival of every
  # tap from its own arrival, the buffer and a wire delay that grows with the
  # distance, and tries the best. The measured arrival then corrects the
  # buffer share, and the best tap seen is kept.
  set buffer_delay 0.15
  set tried {}
  set best_tap ""
  set best_miss 1e9
  for {set round 0} {$round < 6} {incr round} {
    set pick ""
    set pick_error 1e9
    foreach tap $taps {
      lassign $tap net driver
      if {[$net getName] in $tried} {
        continue
      }
      set predicted [expr {[arrival [driver_pin $driver]] + $buffer_delay +
                           $sram_wire_delay * [distance $driver $pin_x $pin_y]}]
      set error [expr {abs($predicted - $target)}]
      if {$error < $pick_error} {
        set pick_error $error
        set pick $tap
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick net driver
    lappend tried [$net getName]
    if {$round > 0} {
      drop_chain $label $clock_pins [$buffer_input getInst]
    }
    if {$round == 0} {
      foreach pin $clock_pins {
        $pin connect $net
      }
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $sram_clock_buffer \
        -location [pin_center $driver] -buffer_name "${kind}_clkbuf_$early_index" \
        -net_name "${kind}_clk_$early_index"
      set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    } else {
      $buffer_input disconnect
      $buffer_input connect $net
      move_to_tap $buffer_input $driver
    }
    build_chain $pins $label [pin_center $driver] [list $pin_x $pin_y]
    estimate_parasitics -placement
    set tap_arrival [arrival [driver_pin $driver]]
    set pin_arrival [arrival [lindex $pins 0]]
    set buffer_delay [expr {$pin_arrival - $tap_arrival -
                            $sram_wire_delay * [distance $driver $pin_x $pin_y]}]
    set miss  [expr {abs($pin_arrival - $target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_tap  $net
    }
    if {$miss <= $sram_clock_window} {
      break
    }
  }
  if {[$buffer_input getNet] ne $best_tap} {
    drop_chain $label $clock_pins [$buffer_input getInst]
    $buffer_input disconnect
    $buffer_input connect $best_tap
    move_to_tap $buffer_input [$best_tap getFirstOutput]
    build_chain $pins $label [pin_center [$best_tap getFirstOutput]] [list $pin_x $pin_y]
    estimate_parasitics -placement
  }
  # Where no tap is late enough, buffers at the pins delay the clock, one
  # at a time, since the port registers may lead the mean by 0.5 ns at most
  set late 0
  while {[arrival [lindex $pins 0]] < $target - $sram_clock_window && $late < 3} {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_delay_buffer \
      -location [list $pin_x $pin_y] -buffer_name "${label}_late_$late" -net_name "${label}_late_$late"
    estimate_parasitics -placement
    incr late
  }

  set pin_arrival [arrival [lindex $pins 0]]
  puts [format "%s %s on %s, clock pin at %.3f ns, advance %.3f ns" \
    $kind $owner [$best_tap getName] $pin_arrival [expr {$register_arrival - $pin_arrival}]]
  incr early_index
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chain by clock leaf
# ----------------------------------------------------------------------------

source $flow_dir/scan_order.tcl

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in func, so only fanout and slew bind it.
# Its tree comes from design repair in placement and is checked here.
set widest 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
    set widest [expr {max($widest, [llength [[$sce getNet] getITerms]] - 1)}]
  }
}
if {$widest > $cts_cluster_size} {
  error "scan enable net with $widest loads, limit $cts_cluster_size"
}
puts "scan enable: largest leaf net $widest loads"

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Shift mode joins func from here on, so that hold repair also pads the
# scan and tester inputs, which are timed from the clk pin.
set ::clock_tree_built 1
load_constraints {func shift}
estimate_parasitics -placement

repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement

# Only the cells of paths under the margin change from here on. Sizing all
# cells together, the repair here grew 1,216 cells at a worst slack of
# +0.83 ns in trial D of run r20.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells
detailed_placement
estimate_parasitics -placement

set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $before}]
puts "hold buffers: $hold_buffers"
detailed_placement
check_placement -verbose

save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $results_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_slew_violations cts
report_design_area
