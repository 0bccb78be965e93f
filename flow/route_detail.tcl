# ============================================================================
# route_detail.tcl  Detailed route, filler cells and antenna check
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 5_grt
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Metal1 band around the SRAMs. The router keeps only the minimum Metal1
# space (0.18 um) to a macro's obstruction, but the SRAMs draw wide Metal1
# up to their edge, which needs 0.22 um (M1.e). The band reaches 0.1 um
# past each edge, so that wires stay 0.28 um away.
set block  [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band   [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 \
      [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
      [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
  }
}

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed \
  -verbose 1

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only, because decap cells placed after routing can break the
# Metal1 spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $results_dir/5_route_antenna.rpt

save_stage 5_route
