# ============================================================================
# final.tcl  Final database, DEF and netlist of the routed die
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 6_eco

# Written before any parasitic extraction, which drops the router's patches
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

report_design_area
