# ============================================================================
# handoff.tcl  Abstract, timing view and parasitics of the die
# ============================================================================

# One corner per session, so the timing view holds that corner's delays
# alone. The constraints are read for the func mode.
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

set corner     [lindex $timing_corners 0]
set handoff    $results_dir/handoff
file mkdir $handoff

load_stage final
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_corner
write_spef $handoff/nufenen_chip_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name nufenen_chip_$corner $handoff/nufenen_chip_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/nufenen_chip.lef
  write_verilog $handoff/nufenen_chip.v
  write_sdc -no_timestamp $handoff/nufenen_chip.sdc
}
