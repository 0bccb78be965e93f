# ============================================================================
# timing_report.tcl  Slack, clock latency and skew at one corner
# ============================================================================

# A corner is loaded alone, as at sign-off, because a session with several
# corners mixes them in the latency of the forwarded clock.
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage      [setting_from_env STAGE 4_cts]
set corner     [lindex $timing_corners 0]
set mode       [setting_from_env SIGNOFF_MODE func]
set parasitics [setting_from_env PARASITICS placement]

load_stage $stage
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

switch $parasitics {
  placement      {estimate_parasitics -placement}
  global_routing {
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -critical_nets_percentage $route_critical_nets
    estimate_parasitics -global_routing
  }
  extracted      {
    extract_corner
    write_spef $results_dir/$stage.spef
  }
  default        {error "unknown parasitics '$parasitics'"}
}

file mkdir $results_dir/reports
set tag    ${stage}_${corner}_${mode}
set report $results_dir/reports/$tag.rpt

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -violators -digits 3 >> $report

proc reported_value {command} {
  sta::with_output_to_variable text {eval $command}
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "no value in '$text'"
  }
  return $value
}
set setup_wns [reported_value {report_worst_slack -max -digits 3}]
set hold_wns  [reported_value {report_worst_slack -min -digits 3}]
set setup_tns [reported_value {report_tns -max -digits 3}]
set hold_tns  [reported_value {report_tns -min -digits 3}]

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

report_clock_latency -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

# SRAM clock pins against the mean of the clk registers
set sum 0.0
set count 0
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $value}]
  set earliest [expr {min($earliest, $value)}]
  set latest [expr {max($latest, $value)}]
  incr count
}
set register_mean [expr {$sum / $count}]

set lines {}
lappend lines [format "%-44s %8s %8s" "clk sinks ($count registers)" "arrival" "advance"]
lappend lines [format "%-44s %8.3f" "register mean" $register_mean]
lappend lines [format "%-44s %8.3f %8.3f" "register earliest, latest" $earliest $latest]
foreach pin [get_pins -hierarchical */A_CLK] {
  set value [get_property $pin arrival_max_rise]
  lappend lines [format "%-44s %8.3f %8.3f" [get_full_name $pin] $value \
    [expr {$register_mean - $value}]]
}
set handle [open $report a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set slew_misses [dict size [slew_violations]]

puts [format "timing %s %s %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, slew %d pins over" \
  $stage $corner $mode $parasitics $setup_wns $setup_tns $hold_wns $hold_tns $slew_misses]
