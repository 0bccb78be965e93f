# ============================================================================
# handoff.tcl  Timing views, parasitics, abstract and constraints of the die
# ============================================================================

# One corner per session, so the timing view holds that corner's delays
# alone. The abstract, netlist and constraint views go with the slow one.
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

set corner  [lindex $timing_corners 0]
set handoff $results_dir/handoff
file mkdir $handoff

load_stage final
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Timing model constraints
# ----------------------------------------------------------------------------

# The timing view is written from the func constraints without
# set_driving_cell, because a driver on the ports would be counted into
# every arc of the model and then once more by the reader's own driver.
set model_sdc $results_dir/handoff_model.sdc
set input  [open $sdc_file]
set output [open $model_sdc w]
set dropped 0
set continued 0
while {[gets $input line] >= 0} {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    set continued [string match {*\\} $line]
    if {!$continued} {
      incr dropped
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts "timing model constraints: $dropped set_driving_cell commands left out"

set ::SIGNOFF_MODE func
read_sdc $model_sdc
unset ::SIGNOFF_MODE
file delete $model_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction rules are nominal, so the slow and fast views carry the
# wire capacitance of their corner (settings, wire_cap_scale)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set spef    $handoff/nufenen_chip_$corner.spef
set nominal $results_dir/handoff_nominal.spef
write_spef $nominal
scale_spef $nominal $spef $wire_cap_scale($corner)
file delete $nominal
read_spef $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name nufenen_chip_$corner $handoff/nufenen_chip_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

# Written once, with the slow corner. Each mode's constraints are written
# as read with the clock trees built, and the first mode read replaces
# the constraints of the timing view.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/nufenen_chip.lef
  write_verilog $handoff/nufenen_chip.v

  foreach mode {func bist shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
    write_sdc -mode $mode $handoff/nufenen_chip_$mode.sdc
  }
  unset ::SIGNOFF_MODE
}
