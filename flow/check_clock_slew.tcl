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

load_stage $stage
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corner

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters, muxes and clock gates to
# the clock pins of registers and SRAMs. The pad pins on the board side take
# the slew that the constraints give the board, so the network counts from
# the core side of the pads.
proc sequential {master} {
  regexp {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13)} [$master getName]
}

set pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
}
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]] &&
        ![string match COVER* [[$inst getMaster] getType]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![$iterm isInputSignal] || [sequential [$inst getMaster]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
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
