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
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The SRAMs are hung on an earlier tap once the register tree stands, so the
# tree builder must not balance them with the registers. The BIST port has a
# clock pin of its own, which runs with the functional one.
set sram_clock_pins {}
set sram_bist_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
  set bist [$inst findITerm A_BIST_CLK]
  if {$bist ne "NULL" && [$bist getNet] ne "NULL"} {
    lappend sram_bist_pins $bist
    $bist disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $sram_clock_pins] functional, [llength $sram_bist_pins] BIST"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer -buf_list $cts_buffers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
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
set sram_target [expr {$register_arrival - $sram_clock_advance}]
puts [format "register clock arrival %.3f ns mean over %d pins, SRAM target %.3f ns" \
  $register_arrival $register_count $sram_target]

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
    if {[info exists driver] && $loads < $::cts_cluster_size} {
      lappend taps [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]
          && ![string match sram_clkbuf* [[$iterm getInst] getName]]} {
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
# the SRAM, which keep the edges at the SRAM clock pins sharp
proc build_chain {sram index from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::sram_clock_span)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    insert_buffer -load_pins [get_pins "$sram/A_CLK $sram/A_BIST_CLK"] \
      -buffer_cell $::sram_clock_buffer \
      -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
      -buffer_name "sram_rep_${index}_$step" -net_name "sram_rep_${index}_$step"
  }
}

proc drop_chain {index clock_pins tap_buffer} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "sram_rep_${index}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match "sram_rep_${index}_*" [$net getName]] && [llength [$net getITerms]] == 0} {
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

set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm source_name
  set sram [[$iterm getInst] getName]
  lassign [pin_center $iterm] pin_x pin_y
  set taps [clk_taps [$block findNet $source_name]]

  # The buffer sits at its tap and drives the repeated wire to the SRAM, so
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
      set error [expr {abs($predicted - $sram_target)}]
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
      drop_chain $sram_index $clock_pins [$buffer_input getInst]
    }
    if {$round == 0} {
      $iterm connect $net
      set bist [[$iterm getInst] findITerm A_BIST_CLK]
      if {$bist in $sram_bist_pins} {
        $bist connect $net
      }
      insert_buffer -load_pins [get_pins "$sram/A_CLK $sram/A_BIST_CLK"] -buffer_cell $sram_clock_buffer \
        -location [pin_center $driver] -buffer_name "sram_clkbuf_$sram_index" \
        -net_name "sram_clk_$sram_index"
      set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
      set clock_pins [list $iterm]
      if {$bist in $sram_bist_pins} {
        lappend clock_pins $bist
      }
    } else {
      $buffer_input disconnect
      $buffer_input connect $net
      move_to_tap $buffer_input $driver
    }
    build_chain $sram $sram_index [pin_center $driver] [list $pin_x $pin_y]
    estimate_parasitics -placement
    set tap_arrival  [arrival [driver_pin $driver]]
    set sram_arrival [arrival "$sram/A_CLK"]
    set buffer_delay [expr {$sram_arrival - $tap_arrival -
                            $sram_wire_delay * [distance $driver $pin_x $pin_y]}]
    set miss  [expr {abs($sram_arrival - $sram_target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_tap  $net
    }
    if {$miss <= $sram_clock_window} {
      break
    }
  }
  if {[$buffer_input getNet] ne $best_tap} {
    drop_chain $sram_index $clock_pins [$buffer_input getInst]
    $buffer_input disconnect
    $buffer_input connect $best_tap
    move_to_tap $buffer_input [$best_tap getFirstOutput]
    build_chain $sram $sram_index [pin_center [$best_tap getFirstOutput]] [list $pin_x $pin_y]
    estimate_parasitics -placement
  }
  set sram_arrival [arrival "$sram/A_CLK"]
  puts [format "sram %s on %s, clock pin at %.3f ns, advance %.3f ns" \
    $sram [$best_tap getName] $sram_arrival [expr {$register_arrival - $sram_arrival}]]
  incr sram_index
}
detailed_placement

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

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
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
report_design_area
