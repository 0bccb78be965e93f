# ============================================================================
# eco.tcl  Last timing repair on the routed design
# ============================================================================

# One corner a session, as at sign-off, because a session with several
# corners mixes their clock latencies. The slow corner runs first and sets
# setup and the SRAM hold, then the fast one takes the hold misses that
# only it sees, such as adc_cnv against the forwarded adc_sclk. A last slow
# session mends the nets that the fast one left over the slew limit of the
# slow corner, where a cell sized down for hold drives a long wire.
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage [setting_from_env ECO_FROM 5_route]
set ::clock_tree_built 1
load_constraints {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The worst slack of either mode decides the repair. Shift mode times the
# rst_n bound to every register, since test mode bypasses the reset
# synchronizers, and func mode does not see those paths. The routed layout
# is timed on the sign-off's extraction, so that slack, slew and the clock
# pins over the aim are those that the sign-off reads. The layout tool's own
# extraction follows each edit, since the new nets have no wires yet.
extract_routed eco_[lindex $timing_corners 0]_from_[setting_from_env ECO_FROM 5_route]
set setup_slack 1e9
set hold_slack  1e9
foreach mode {shift func} {
  set_mode $mode
  sta::with_output_to_variable text {report_worst_slack -max -digits 3}
  regexp {(-?[0-9]+\.[0-9]+)} $text -> slack
  set setup_slack [expr {min($setup_slack, $slack)}]
  sta::with_output_to_variable text {report_worst_slack -min -digits 3}
  regexp {(-?[0-9]+\.[0-9]+)} $text -> slack
  set hold_slack [expr {min($hold_slack, $slack)}]
  puts [format "routed, %s: setup %.3f ns, hold %.3f ns" $mode $setup_slack $hold_slack]
}
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
set slew_misses [report_slew_violations routed]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc hold_misses {} {
  sta::with_output_to_variable text {
    report_checks -path_delay min -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> end]} {
      if {[string first / $end] > 0} {
        lappend ends $end
      }
    }
  }
  return $ends
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock-network input pins over the slew aim, grouped by a net that a
# standard cell drives
proc slow_clock_loads {aim} {
  set loads [dict create]
  foreach iterm [clock_network_iterms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE"} {
        set driven 1
      }
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {!$driven || [llength $pin] != 1} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $aim} {
      dict lappend loads [$net getName] $iterm
    }
  }
  return $loads
}

set clock_loads [dict create]
if {[lindex $timing_corners 0] eq "slow"} {
  set clock_loads [slow_clock_loads $eco_clock_slew]
}
puts "eco: [dict size $clock_loads] clock nets with pins over $eco_clock_slew ns"

# Only nets whose pins were added, removed or moved lose their wires. The
# plain fill cells leave first, so that repair and legalization find free
# sites. They are taken out one by one, because remove_fillers would take
# the decap with them.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $slew_misses > 0 ||
    [dict size $clock_loads] > 0} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Setup repair also resizes and rebuffers paths that meet, so it runs only
  # under its margin, to keep the change small.
  global_route -start_incremental -critical_nets_percentage $route_critical_nets

  # A slow clock pin first gets a stronger driver, which adds no delay. Where
  # the driver is already the strongest buffer, the loads over the aim get a
  # buffer of their own halfway along the wire.
  dict for {net_name iterms} $clock_loads {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set driver_cell [$driver getInst]
    if {[string match sg13g2_buf_* [[$driver_cell getMaster] getName]] &&
        [[$driver_cell getMaster] getName] ne $eco_clock_buffer} {
      replace_cell [get_cells [$driver_cell getName]] $eco_clock_buffer
      puts "eco: clock driver [$driver_cell getName] on $net_name now $eco_clock_buffer"
      continue
    }
    lassign [iterm_center $driver] driver_x driver_y
    set pins {}
    set load_x 0.0
    set load_y 0.0
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      set load_x [expr {$load_x + $x / [llength $iterms]}]
      set load_y [expr {$load_y + $y / [llength $iterms]}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -load_pins $pins -buffer_cell $eco_clock_buffer \
      -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
      -buffer_name clock_slew_eco -net_name clknet_slew_eco
    puts "eco: clock buffer on $net_name for [llength $pins] pins"
  }

  extract_corner
  if {$slew_misses > 0} {
    repair_design -slew_margin $slew_margin
  }
  if {$setup_slack < $eco_setup_margin || [dict size $clock_loads] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {$hold_slack < $eco_hold_margin || [dict size $clock_loads] > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Ends that hold repair leaves missing get a delay cell at their pin
  for {set round 0} {$round < 3} {incr round} {
    set ends [hold_misses]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set pin [get_pins $end]
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set iterm [$inst findITerm [get_property $pin name]]
      insert_buffer -load_pins $pin -buffer_cell $hold_delay_cell \
        -location [iterm_center $iterm] -buffer_name hold_eco -net_name hold_eco_net
    }
    puts "eco: [llength $ends] delay cells at hold ends"
    extract_corner
  }
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $results_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_antennas -report_file $results_dir/6_eco_antenna.rpt
}

save_stage 6_eco
