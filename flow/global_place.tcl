# ============================================================================
# global_place.tcl  Global placement and scan chain stitching
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_pdn
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow $place_keep_repair_overflow
} else {
  global_placement -density $place_density -random_seed $place_seed
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

save_stage 3_gpl
