# ============================================================================
# eco1.tcl  ECO 1: pwm output registers onto rst_core_n
# ============================================================================

# Metal-only change on the routed 1.0 database. Spare buffers carry a new
# branch of the rst_core_n tree to the output registers of both pwm banks.
set timing_corners slow
source [file join [file dirname [file normalize [info script]]] load.tcl]

set eco_spare_buffer sg13g2_buf_4
set eco_spare_mux    sg13g2_mux2_1
set max_fanout_eco   8

read_db [setting_from_env ECO_START $repo_dir/build/$design/final.odb]
set ::clock_tree_built 1
load_constraints {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $results_dir/eco1_changes.rpt w]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  list $x $y
}

# ----------------------------------------------------------------------------
# Output registers of the pwm banks
# ----------------------------------------------------------------------------

# The pwm flop and its change flag of each channel, by bank
set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.g_pwm\[(\d)\]\.u_pwm_bank\.(pwm|changed)\[(\d+)\]} [plain_name $inst] -> bank kind channel]} {
    dict lappend banks $bank $inst
  }
}
foreach bank {0 1} {
  if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 24} {
    error "eco1: bank $bank output registers not found as 24 flops"
  }
}

# ----------------------------------------------------------------------------
# Tap on the rst_core_n tree
# ----------------------------------------------------------------------------

# The tree runs from the reset synchronizer's bypass mux through buffers.
# The tap is the tree net with room for one more load that lies nearest to
# the two banks.
set root [$block findInst u_core.u_rst_core.u_bypass]
if {$root eq "NULL"} {
  error "eco1: rst_core_n synchronizer mux not found"
}
set banks_center [mean_point [lmap inst [concat {*}[dict values $banks]] {center $inst}]]
set tree_nets [list [[$root findITerm X] getNet]]
set tap ""
set tap_distance 1e9
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm X] getNet]
      }
    } else {
      set driver [$iterm getInst]
    }
  }
  if {$loads < $max_fanout_eco && [distance [center $driver] $banks_center] < $tap_distance} {
    set tap $net
    set tap_distance [distance [center $driver] $banks_center]
  }
}
if {$tap eq ""} {
  error "eco1: no rst_core_n net with a free load"
}
puts $report [format "tap       %-28s %.0f um from the banks" [$tap getName] $tap_distance]

# ----------------------------------------------------------------------------
# Spare buffers
# ----------------------------------------------------------------------------

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {point {master ""}} {
  if {$master eq ""} {
    set master $::eco_spare_buffer
  }
  set best ""
  foreach inst [dict get $::free_spares $master] {
    if {$best eq "" || [distance [center $inst] $point] < [distance [center $best] $point]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare $master"
  }
  dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
  return $best
}

# Nets whose pins change lose their wires below
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A spare takes its input from net and drives a new net of its own
proc connect_spare {spare role from new_name {pin A}} {
  $spare setDoNotTouch 0
  set input [$spare findITerm $pin]
  touch [$input getNet]
  $input disconnect
  $input connect $from
  touch $from
  set net [odb::dbNet_create $::block $new_name]
  [$spare findITerm X] connect $net
  touch $net
  regexp {^spare_(\d+)_} [$spare getName] -> group
  lassign [center $spare] x y
  puts $::report [format "%-9s %-16s group %-4s (%7.1f, %7.1f)  drives %s" \
    $role [$spare getName] $group $x $y $new_name]
  return $net
}

# ----------------------------------------------------------------------------
# New branch: feeder, a trunk a bank, a leaf for each eight registers
# ----------------------------------------------------------------------------

# The registers of a bank are taken in order along their edge, so that each
# leaf serves eight neighbours. The north bank runs along x, the west along y.
foreach {iterm} [$tap getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_driver [$iterm getInst]
  }
}
set feeder [take_spare [center $tap_driver]]
set feed_net [connect_spare $feeder feeder $tap eco1_rst_pins_feed]

set moved 0
foreach bank {0 1} {
  set registers [dict get $banks $bank]
  set axis [expr {$bank == 0 ? 0 : 1}]
  set registers [lsort -command [list apply {{axis a b} {
    expr {[lindex [center $a] $axis] < [lindex [center $b] $axis] ? -1 : 1}
  }} $axis] $registers]

  set trunk [take_spare [mean_point [lmap inst $registers {center $inst}]]]
  set trunk_net [connect_spare $trunk "trunk $bank" $feed_net eco1_rst_pins_trunk_$bank]

  for {set leaf 0} {$leaf * $max_fanout_eco < [llength $registers]} {incr leaf} {
    set group [lrange $registers [expr {$leaf * $max_fanout_eco}] [expr {($leaf + 1) * $max_fanout_eco - 1}]]
    set spare [take_spare [mean_point [lmap inst $group {center $inst}]]]
    set leaf_net [connect_spare $spare "leaf $bank" $trunk_net eco1_rst_pins_${bank}_$leaf]
    foreach inst $group {
      set reset [$inst findITerm RESET_B]
      touch [$reset getNet]
      $reset disconnect
      $reset connect $leaf_net
      puts $report [format "register  %-44s  RESET_B on %s" [plain_name $inst] [$leaf_net getName]]
      incr moved
    }
  }
}
puts "eco1: $moved registers moved to the rst_core_n branch"

# ----------------------------------------------------------------------------
# Mask of the gate copy
# ----------------------------------------------------------------------------

# Each bank's gate copy reaches the level logic through a spare mux that
# selects its tied-low input while the soft-reset pulse is held. The scan
# chain keeps the unmasked register output.
set pulse_register ""
set gate_copies [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_core\.u_spi_regs\.core_soft_rst\$} $name]} {
    set pulse_register $inst
  }
  if {[regexp {^u_core\.g_pwm\[(\d)\]\.u_pwm_bank\.gate_near\$} $name -> bank]} {
    dict set gate_copies $bank $inst
  }
}
if {$pulse_register eq "" || [dict size $gate_copies] != 2} {
  error "eco1: soft-reset pulse register or gate copies not found"
}

# Logic loads of a register output, scan inputs and the buffers that lead
# only to them aside
proc is_scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && ![is_scan_load $load]} {
      return 0
    }
  }
  return 1
}

set pulse_net [[$pulse_register findITerm Q] getNet]
set loads 0
foreach iterm [$pulse_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr loads
  }
}
if {$loads >= $max_fanout_eco} {
  error "eco1: soft-reset pulse register has no free load"
}
set pulse_feeder [take_spare [center $pulse_register]]
set pulse_feed_net [connect_spare $pulse_feeder "pulse"   $pulse_net eco1_soft_rst_feed]
set pulse_trunk [take_spare [mean_point [lmap inst [concat {*}[dict values $banks]] {center $inst}]]]
set pulse_trunk_net [connect_spare $pulse_trunk "pulse" $pulse_feed_net eco1_soft_rst_trunk]

dict for {bank gate_copy} $gate_copies {
  set gate_net [[$gate_copy findITerm Q] getNet]
  set logic_loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && ![is_scan_load $iterm]} {
      lappend logic_loads $iterm
    }
  }
  if {[llength $logic_loads] == 0} {
    error "eco1: gate copy of bank $bank drives no logic"
  }
  set mask [take_spare [mean_point [lmap iterm $logic_loads {center [$iterm getInst]}]] $eco_spare_mux]
  set open_net [connect_spare $mask "mask $bank" $gate_net eco1_gate_open_$bank A0]
  set select [$mask findITerm S]
  touch [$select getNet]
  $select disconnect
  $select connect $pulse_trunk_net
  foreach iterm $logic_loads {
    $iterm disconnect
    $iterm connect $open_net
    puts $report [format "load      %-44s  on %s" "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" [$open_net getName]]
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The router moves neighbouring wires to make way, so every other routed
# net is held as special wiring of the same shapes while it runs. Its own
# wire is detached meanwhile and attached again afterwards.
set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco1: [llength $held] routed nets held"

global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "net       $name"
}
close $report
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results_dir/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $results_dir/eco1_check.rpt
global_connect
check_placement -verbose
check_antennas -report_file $results_dir/eco1_antenna.rpt

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_corner
foreach mode {func shift} {
  set_mode $mode
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

save_stage eco1
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v
