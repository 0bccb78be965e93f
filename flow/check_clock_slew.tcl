# ============================================================================
# check_clock_slew.tcl  Slew on the clock network against the SDC limit
# ============================================================================

# One corner and one mode a session (CORNER, SIGNOFF_MODE), as at sign-off
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage [setting_from_env STAGE final]
set mode  [setting_from_env SIGNOFF_MODE func]

# ----------------------------------------------------------------------------
# Limit from the constraints
# ----------------------------------------------------------------------------

# The limit is the smallest set_max_transition with -clock_path. Without one
# there is nothing to hold the clock network to, and the check fails.
set limit ""
set handle [open $sdc_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] &&
      [string first -clock_path $arguments] >= 0 &&
      [regexp {(?:^|\s)([0-9]*\.?[0-9]+)(?:\s|$)} $arguments -> value]} {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The sign-off's extraction (extract_routed in load.tcl), which reads more
# resistance on clock nets than the layout tool's own

load_stage $stage
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed clock_slew_${stage}_[lindex $timing_corners 0]_$mode

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------

# The network is traced by clock_network_iterms (load.tcl)
set pins {}
foreach iterm [clock_network_iterms] {
  lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set over {}
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.3f" $name $slew]
  }
}

set corner [lindex $timing_corners 0]
puts [format "clock slew %s %s: %d pins, worst %.3f ns at %s" \
  $corner $mode [llength [lsort -unique $pins]] $worst $worst_pin]
if {$limit eq ""} {
  puts "clock slew check: FAIL, the constraints set no set_max_transition -clock_path"
  exit 1
}
if {[llength $over] > 0} {
  puts "clock slew check: FAIL, [llength $over] pins over $limit ns: [join [lrange $over 0 4] {, }]"
  exit 1
}
puts "clock slew check: pass, every pin within $limit ns"
