# ============================================================================
# global_route.tcl  Congestion check of the placed design
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_dpl
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report_file $results_dir/3_grt_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_file \
  -critical_nets_percentage $route_critical_nets -verbose

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

save_stage 3_grt
