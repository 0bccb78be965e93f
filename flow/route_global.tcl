# ============================================================================
# route_global.tcl  Global route, antennas and decap
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_cts
set ::clock_tree_built 1
load_constraints {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

# The router writes the report only where congestion is left
set report_file $results_dir/5_grt_congestion.rpt
file delete -force $report_file
global_route -congestion_report_file $report_file -allow_congestion \
  -critical_nets_percentage $route_critical_nets -verbose

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

# Repairs move and add cells, so the routes are redone incrementally. The
# parasitics are estimated again once incremental routing has started,
# which drops them.
global_route -start_incremental
estimate_parasitics -global_routing
report_slew_violations routed
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental route keeps the routes of the nets that repair left alone
# and spreads the others round them. Beside the ends of the SRAM pairs it
# left one or two gcell edges over, which a fresh route of the whole design
# clears, so the detailed router starts from a fresh one. The markers of
# the incremental route stay with the design and would fill the report, so
# they are removed first, and the markers left are the edges still over.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete -force $report_file
global_route -congestion_report_file $report_file -allow_congestion \
  -critical_nets_percentage $route_critical_nets
set markers [$block findMarkerCategory "Global route"]
set congested [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$congested > 0} {
  puts "global route: $congested gcell edges over capacity, see [file tail $report_file]"
} else {
  puts "global route: no congestion left"
}

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_slew_violations repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM LEFs carry gate and diffusion areas on their pins, so the check
# and the repair see the nets into and out of the macros like any other.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Decap takes free sites only, so no placed cell moves and the routes stand.
source $flow_dir/decap.tcl
global_connect
check_placement -verbose

save_stage 5_grt
