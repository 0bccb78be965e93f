# ============================================================================
# report_data_slew.tcl  Slew of the data nets at the slow corner
# ============================================================================

set timing_corners slow
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage [setting_from_env STAGE final]
set mode  [setting_from_env SIGNOFF_MODE func]

load_stage $stage
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corner

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# ----------------------------------------------------------------------------
# Data nets
# ----------------------------------------------------------------------------

# Clock nets are those of the clock slew check. Nets on a top port are the
# board side of the pads, whose slew comes from the board load in the
# constraints.
set clock_nets [dict create]
foreach iterm [clock_network_iterms] {
  dict set clock_nets [[$iterm getNet] getName] 1
}

# Load classes that a slow net could harm beyond its own delay
proc load_class {master_name master_type pin_name} {
  if {[string match RM_IHPSG13_1P_* $master_name]} {
    return sram
  }
  if {[string match PAD* $master_type]} {
    return pad
  }
  if {[regexp {^sg13g2_s?lgcp_} $master_name] && $pin_name in {GATE SCE}} {
    return gate
  }
  return ""
}

set nets {}
array set class_worst {sram {0.0 {}} pad {0.0 {}} gate {0.0 {}}}
array set class_over  {sram 0 pad 0 gate 0}
set unread 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]] ||
      [llength [$net getBTerms]] > 0} {
    continue
  }

  set worst 0.0
  set worst_pin ""
  set driver ""
  set fanout 0
  set slack ""
  set classes {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin    [get_pins -quiet $name]
    if {[llength $pin] != 1 || [catch {pin_slew $pin} slew]} {
      incr unread
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {[$iterm isOutputSignal]} {
      set driver [$master getName]
      set slack [get_property $pin slack_max]
      continue
    }
    incr fanout
    set class [load_class [$master getName] [$master getType] [[$iterm getMTerm] getName]]
    if {$class ne ""} {
      lappend classes $class
      if {$slew > [lindex $class_worst($class) 0]} {
        set class_worst($class) [list $slew $name]
      }
    }
  }
  if {$driver eq "" || $worst_pin eq ""} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  lappend nets [list $worst [$net getName] $worst_pin $driver $fanout $slack [lsort -unique $classes] $length]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set nets [lsort -real -decreasing -index 0 $nets]
set over_1_0 [llength [lmap entry $nets {expr {[lindex $entry 0] > 1.0 ? 1 : [continue]}}]]
set over_1_5 [llength [lmap entry $nets {expr {[lindex $entry 0] > 1.5 ? 1 : [continue]}}]]

# Drivers of the nets over 1.0 ns, their size and the least slack through them
set smallest 0
set least_slack 1e30
set least_net ""
foreach entry $nets {
  lassign $entry slew net pin driver fanout slack classes
  if {$slew <= 1.0} {
    break
  }
  foreach class $classes {
    incr class_over($class)
  }
  if {[string match *_1 $driver]} {
    incr smallest
  }
  if {[string is double -strict $slack] && $slack < $least_slack} {
    set least_slack $slack
    set least_net $net
  }
}

proc slack_text {slack} {
  if {[string is double -strict $slack] && abs($slack) < 1e10} {
    return [format %+.3f $slack]
  }
  return none
}

puts [format "data slew %-10s %7s %-16s %6s %8s %8s  %s" net "ns" driver fanout "wire um" "slack" "loads of note"]
foreach entry [lrange $nets 0 9] {
  lassign $entry slew net pin driver fanout slack classes length
  puts [format "data slew %-10s %7.3f %-16s %6d %8.0f %8s  %s" [plain_name $net] $slew $driver $fanout \
    $length [slack_text $slack] [expr {[llength $classes] ? [join $classes ,] : "-"}]]
}
puts [format "data slew over 1.0 ns: drivers of size 1 on %d nets, least setup slack through a driver %s ns (%s)" \
  $smallest [slack_text $least_slack] [plain_name $least_net]]

set labels {sram "SRAM inputs" pad "pad inputs" gate "clock gate enables"}
foreach {class label} $labels {
  lassign $class_worst($class) slew pin
  puts [format "data slew at %s: worst %.3f ns at %s, %d nets over 1.0 ns" \
    $label $slew [plain_name $pin] $class_over($class)]
}

if {[llength $nets] == 0} {
  puts "data slew: FAIL, no data net with a slew found in $stage"
  exit 1
}
lassign [lindex $nets 0] slew net pin
puts [format "data slew %s slow %s: %d data nets, worst %.3f ns on %s (%s), %d nets over 1.0 ns, %d over 1.5 ns" \
  $stage $mode [llength $nets] $slew [plain_name $net] [plain_name $pin] $over_1_0 $over_1_5]

# Figures that miss a pin would understate the count
if {$unread > 0} {
  puts "data slew: FAIL, the slew of $unread pins could not be read"
  exit 1
}
