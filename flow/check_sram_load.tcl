# ============================================================================
# check_sram_load.tcl  SRAM output loads against their Liberty limit
# ============================================================================

set timing_corners slow
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage [setting_from_env STAGE final]

set failures 0
proc fail {text} {
  puts "sram load check: FAIL, $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Liberty limits
# ----------------------------------------------------------------------------

# The limits are read from the PDK's own SRAM views of the slow corner. The
# flow's copy of the 64x64 view gives the read-data limit as "6.4e-14", a
# value in farads in a library whose unit is the pF, which the timer takes
# as a limit of almost nothing. Repair therefore reports every output of
# the four 64x64 macros as over its limit and cannot tell the real ones.
proc liberty_output_limits {file cell} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text

  set scale ""
  if {[regexp {capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*([a-zA-Z]+)\s*\)} $text -> size unit]} {
    switch -nocase $unit {
      ff      {set scale [expr {$size * 1.0}]}
      pf      {set scale [expr {$size * 1000.0}]}
      default {}
    }
  }
  if {$scale eq ""} {
    error "$file gives no capacitive_load_unit in fF or pF"
  }
  set cell_pattern [format {\mcell\s*\(\s*"?%s"?\s*\)\s*\{} $cell]
  if {![regexp -indices $cell_pattern $text cell_start]} {
    error "$file holds no cell $cell"
  }

  # Bus and pin groups in the order they open, each pin taking the
  # direction and limit of the bus around it unless it gives its own
  set limits [dict create]
  set stack [list [list cell $cell {}]]
  set pattern {(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);}
  set position [lindex $cell_start 1]
  while {[regexp -start [expr {$position + 1}] -indices $pattern $text all group name attribute value]} {
    set position [lindex $all 1]
    set token [string range $text {*}$all]
    if {$token eq "\}"} {
      set stack [lrange $stack 0 end-1]
      if {[llength $stack] == 0} {
        break
      }
      continue
    }
    if {[lindex $group 0] >= 0} {
      set kind  [string range $text {*}$group]
      set label [string trim [string range $text {*}$name] " \""]
      lappend stack [list $kind $label [lindex $stack end 2]]
      continue
    }
    set key     [string range $text {*}$attribute]
    set setting [string trim [string range $text {*}$value] " \""]
    if {$key ni {direction max_capacitance}} {
      continue
    }
    lassign [lindex $stack end] kind label attributes
    dict set attributes $key $setting
    lset stack end [list $kind $label $attributes]
    if {$kind in {bus pin} && [dict exists $attributes direction] &&
        [dict get $attributes direction] eq "output" && [dict exists $attributes max_capacitance]} {
      dict set limits $label [expr {[dict get $attributes max_capacitance] * $scale}]
    }
  }
  # A pin group that names no limit of its own takes the bus's
  foreach label [dict keys $limits] {
    regsub {\[.*$} $label {} base
    if {![dict exists $limits $base]} {
      dict set limits $base [dict get $limits $label]
    }
  }
  return $limits
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

load_stage $stage
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corner

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# SRAM output pins
# ----------------------------------------------------------------------------

set srams 0
set open_pins 0
set loads {}
array set limits_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_1P_* $master]} {
    continue
  }
  incr srams

  if {![info exists limits_of($master)]} {
    set view ""
    foreach lib $slow_libs {
      if {[string match ${master}_* [file tail $lib]]} {
        set view [file join $sram_dir lib [file tail $lib]]
      }
    }
    if {$view eq "" || ![file exists $view]} {
      fail "no Liberty view of $master in $sram_dir/lib"
      set limits_of($master) {}
    } elseif {[catch {liberty_output_limits $view $master} limits_of($master)]} {
      fail $limits_of($master)
      set limits_of($master) {}
    }
  }

  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      continue
    }

    set pin_name [[$iterm getMTerm] getName]
    regsub {\[.*$} $pin_name {} base
    if {[dict exists $limits_of($master) $pin_name]} {
      set limit [dict get $limits_of($master) $pin_name]
    } elseif {[dict exists $limits_of($master) $base]} {
      set limit [dict get $limits_of($master) $base]
    } else {
      fail "no max_capacitance for $pin_name of $master"
      continue
    }
    if {![string is double -strict $limit] || $limit <= 0.0} {
      fail "max_capacitance of $pin_name of $master reads '$limit'"
      continue
    }

    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {[llength $net] != 1 || [catch {$net capacitance $scene max} farads] ||
        ![string is double -strict $farads] || $farads <= 0.0} {
      fail "no capacitance read on $name"
      continue
    }
    lappend loads [list $name [expr {$farads * 1e15}] $limit]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$srams == 0} {
  fail "no SRAM instance (RM_IHPSG13_1P_*) in $stage"
}
if {[llength $loads] == 0} {
  fail "no connected SRAM output pin in $stage"
}

# The bar is the Liberty limit itself, which sign-off judges, not the limit
# less the repair margin. The margin of the worst pin is printed instead.
set ranked [lsort -real -increasing -index 0 \
  [lmap entry $loads {list [expr {[lindex $entry 2] - [lindex $entry 1]}] {*}$entry}]]
set over [lmap entry $ranked {expr {[lindex $entry 0] < 0.0 ? $entry : [continue]}}]

# The worst pin of each SRAM, then every other pin over its limit
set shown {}
set seen [dict create]
foreach entry $ranked {
  lassign $entry margin name
  set sram [lindex [split $name /] 0]
  if {![dict exists $seen $sram] || $margin < 0.0} {
    dict set seen $sram 1
    lappend shown $entry
  }
}
if {[llength $shown] > 0} {
  puts [format "sram load %-46s %9s %9s %9s" pin "load fF" "limit fF" "margin"]
}
foreach entry $shown {
  lassign $entry margin name load limit
  puts [format "sram load %-46s %9.2f %9.2f %+9.2f" $name $load $limit $margin]
}

if {[llength $ranked] > 0} {
  lassign [lindex $ranked 0] margin name load limit
  puts [format "sram load %s: %d SRAMs, %d output pins (%d open), worst %.2f fF at %s, limit %.2f fF, margin %+.2f fF (%.1f %%)" \
    $stage $srams [llength $loads] $open_pins $load $name $limit $margin [expr {100.0 * $margin / $limit}]]
}
if {[llength $over] > 0} {
  fail "[llength $over] pins over their limit: [join [lmap entry [lrange $over 0 4] {format {%s %.2f fF} [lindex $entry 1] [lindex $entry 2]}] {, }]"
}
if {$failures > 0} {
  exit 1
}
puts "sram load check: pass, every SRAM output within its Liberty limit"
