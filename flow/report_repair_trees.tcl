# ============================================================================
# report_repair_trees.tcl  Repair buffer trees, their drivers and slack
# ============================================================================

# One corner alone, as at sign-off, with the sign-off reading of the
# constraints (no layout limits) and the extracted parasitics of the stage.
set timing_corners slow
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage  [setting_from_env STAGE final]
set mode   [setting_from_env SIGNOFF_MODE func]
set output [setting_from_env TREES_FILE $results_dir/reports/repair_trees_$stage.txt]

load_stage $stage
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corner

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers, inverters and delay cells that repair inserted, by their names
proc repair_cell {inst} {
  regexp {^(rebuffer|fanout|load_slew|max_length|max_cap|wire|split|hold)[0-9]} [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Trees from their root driver
# ----------------------------------------------------------------------------

# A tree is every repair cell reached from one original driver through
# repair cells alone. Its sinks are the other loads reached that way.
set roots {}
foreach inst [$block getInsts] {
  if {![repair_cell $inst]} {
    continue
  }
  set cell $inst
  while {[repair_cell $cell]} {
    set input [input_iterm $cell]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
  }
  dict lappend roots [[$input getNet] getFirstOutput] [$inst getName]
}

file mkdir [file dirname $output]
set out [open $output w]
puts $out "# root_pin root_master cells cell_area_um2 sinks wire_um root_slew_ns tree_slack_ns"
dict for {root_iterm cells} $roots {
  set root_pin [[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]
  set root_master [[[$root_iterm getInst] getMaster] getName]
  set area 0.0
  set wire [wire_um [$root_iterm getNet]]
  set slack INF
  set sinks 0
  foreach name $cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set out_iterm [output_iterm $inst]
    set net [$out_iterm getNet]
    set wire [expr {$wire + [wire_um $net]}]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![repair_cell [$load getInst]]} {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
    set pin_slack [get_property [get_pins $name/[[$out_iterm getMTerm] getName]] slack_max]
    if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  set slew [get_property [get_pins $root_pin] slew_max]
  puts $out [format "%s %s %d %.2f %d %.1f %.3f %s" $root_pin $root_master [llength $cells] \
    $area $sinks $wire $slew $slack]
}
close $out
puts "repair trees: [dict size $roots] in $output"

# ----------------------------------------------------------------------------
# Slack at the roots of another run's trees
# ----------------------------------------------------------------------------

# The drivers keep their names from synthesis, so the slack through the
# roots of one run's trees can be read in a run without the trees.
set roots_file [setting_from_env ROOTS_FILE ""]
if {$roots_file ne ""} {
  set in  [open $roots_file]
  set out [open $output.roots w]
  puts $out "# root_pin slack_ns slew_ns"
  while {[gets $in line] >= 0} {
    set root_pin [lindex $line 0]
    if {[string match #* $root_pin] || $root_pin eq ""} {
      continue
    }
    set pins [get_pins -quiet $root_pin]
    if {[llength $pins] == 0} {
      puts $out "$root_pin missing missing"
      continue
    }
    puts $out "$root_pin [get_property $pins slack_max] [format %.3f [get_property $pins slew_max]]"
  }
  close $in
  close $out
  puts "root slack: $output.roots"
}
