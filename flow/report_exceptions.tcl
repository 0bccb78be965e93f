# ============================================================================
# report_exceptions.tcl  Endpoints that each timing exception covers
# ============================================================================

# A corner is loaded alone, as at sign-off
set timing_corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage     [setting_from_env STAGE final]
set mode      [setting_from_env SIGNOFF_MODE func]
set output    [setting_from_env EXCEPTION_REPORT $results_dir/reports/exceptions_$mode.tsv]
set list_pins [expr {[setting_from_env EXCEPTION_PINS 0] ne "0"}]

load_stage $stage

# ----------------------------------------------------------------------------
# Exceptions as read
# ----------------------------------------------------------------------------

# The timer reads the constraints a command at a time, so a command's frame
# gives its line within the command only. Its line in the file is found from
# its text instead, in the order of reading, with continued lines joined.
proc squeeze {text} {
  return [regsub -all {\s+} [string trim $text] " "]
}

set sdc_commands {}
set sdc_handle [open $sdc_file]
set number 0
set pending ""
while {[gets $sdc_handle text] >= 0} {
  incr number
  if {$pending eq ""} {
    set first_line $number
  }
  if {[string index $text end] eq "\\"} {
    append pending [string range $text 0 end-1] " "
    continue
  }
  lappend sdc_commands $first_line [squeeze "$pending$text"]
  set pending ""
}
close $sdc_handle
set sdc_next 0

proc sdc_line {text} {
  set wanted [squeeze $text]
  for {set index $::sdc_next} {$index < [llength $::sdc_commands]} {incr index 2} {
    if {[lindex $::sdc_commands [expr {$index + 1}]] eq $wanted} {
      set ::sdc_next [expr {$index + 2}]
      return [lindex $::sdc_commands $index]
    }
  }
  error "exception '$text' not found in $::sdc_file"
}

# Each exception command is wrapped while the constraints are read, to keep
# its line and the objects that the timer receives
set exceptions {}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay
                        set_case_analysis set_disable_timing set_clock_groups}
foreach command $exception_commands {
  rename ::$command ::timer_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : ""}]
    lappend ::exceptions [list [sdc_line $text] %1$s $args]
    uplevel 1 [list ::timer_%1$s {*}$args]
  } $command]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
load_constraints

foreach command $exception_commands {
  rename ::$command {}
  rename ::timer_$command ::$command
}

read_spef [setting_from_env SPEF $results_dir/$stage.spef]

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

# Register name without bit indices and the synthesis cell suffix
proc register_group {name} {
  set pin ""
  if {[string first / $name] >= 0} {
    set pin  /[file tail $name]
    set name [file dirname $name]
  }
  set name [regsub {\$_[A-Z0-9_]+_$} $name {}]
  return "[regsub -all {\[[0-9]+\]} $name {[]}]$pin"
}

# A path starts at a register's clock pin or at a port
proc start_group {end} {
  set start [get_full_name [get_property $end startpoint]]
  if {[string first / $start] >= 0} {
    set start [file dirname $start]
  }
  return [register_group $start]
}

proc endpoint_kind {name} {
  if {[string first / $name] < 0} {
    return port
  }
  if {[dict exists $::async_pins $name]} {
    return async
  }
  switch -glob -- [file tail $name] {
    D       {return data}
    SCD     {return scan}
    A_*     {return sram}
    default {return other}
  }
}

proc count_text {counts} {
  set text {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend text "$name $count"
  }
  return [join $text {, }]
}

# ----------------------------------------------------------------------------
# Paths of an exception
# ----------------------------------------------------------------------------

proc path_options {arguments} {
  set options {}
  foreach name {-from -to -through -rise_from -fall_from -rise_to -fall_to
                -rise_through -fall_through} {
    set index [lsearch -exact $arguments $name]
    if {$index >= 0} {
      lappend options $name [lindex $arguments [expr {$index + 1}]]
    }
  }
  return $options
}

# A false path leaves its paths unconstrained on the side that it cuts, so
# they are looked up on the other side, or as unconstrained paths
proc search_options {command arguments} {
  set setup [expr {"-setup" in $arguments}]
  set hold  [expr {"-hold" in $arguments}]
  switch -- $command {
    set_min_delay  {return {-path_delay min}}
    set_max_delay  {return {-path_delay max}}
    set_false_path {
      if {$hold && !$setup} {
        return {-path_delay max}
      }
      if {$setup && !$hold} {
        return {-path_delay min}
      }
      return {-path_delay max -unconstrained}
    }
    default {
      return [expr {$hold && !$setup ? {-path_delay min} : {-path_delay max}}]
    }
  }
}

proc endpoints_of {options search} {
  set endpoints {}
  foreach end [find_timing_paths {*}$options {*}$search \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  return [dict keys $endpoints]
}

# Startpoints by register group, each with the endpoints that it reaches
# under the exception. A clock in -from is taken apart into its registers
# and inputs. Without -from, up to 1000 paths an endpoint are followed back.
set path_limit 1000
proc start_groups {options search} {
  set from [dict get [dict merge {-from {}} $options] -from]
  set reached {}
  if {$from eq ""} {
    set per_endpoint {}
    foreach end [find_timing_paths {*}$options {*}$search -group_path_count 1000000 \
                   -endpoint_path_count $::path_limit -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $end endpoint]]
      dict incr per_endpoint $endpoint
      dict set reached [start_group $end] $endpoint 1
    }
    dict for {endpoint count} $per_endpoint {
      if {$count >= $::path_limit} {
        error "$endpoint has $::path_limit paths or more, startpoints incomplete"
      }
    }
  } else {
    set rest [dict remove $options -from]
    set clocks {}
    set candidates {}
    foreach object $from {
      if {[sta::object_type $object] eq "Clock"} {
        lappend clocks [get_name $object]
        lappend candidates {*}[all_registers -clock $object -cells]
      } else {
        lappend candidates $object
      }
    }
    if {[llength $clocks] > 0} {
      lappend candidates {*}[all_inputs]
    }
    foreach candidate $candidates {
      foreach end [find_timing_paths -from $candidate {*}$rest {*}$search \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {[llength $clocks] > 0 && ($clock eq "" || [get_name $clock] ni $clocks)} {
          continue
        }
        dict set reached [start_group $end] [get_full_name [get_property $end endpoint]] 1
      }
    }
  }

  set text {}
  dict for {group ends} $reached {
    set kinds {}
    foreach pin [dict keys $ends] {
      dict incr kinds [endpoint_kind $pin]
    }
    lappend text "$group [dict size $ends] ([count_text $kinds])"
  }
  return [join [lsort $text] {; }]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Cell arcs that constants disable, tie cells included
proc constant_arcs {} {
  sta::with_output_to_variable text {report_disabled_edges}
  set arcs 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 4 && [string first / [lindex $words 0]] < 0
        && [lindex $words 3] eq "constant"} {
      incr arcs
    }
  }
  return $arcs
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set all_constant_arcs [constant_arcs]
if {$all_constant_arcs == 0} {
  error "no arc disabled by a constant in report_disabled_edges"
}

set handle [open $output w]
puts $handle [join {mode line command endpoints kinds registers starts} \t]

foreach exception $exceptions {
  lassign $exception line command arguments

  if {$command eq "set_case_analysis"} {
    lassign $arguments value objects
    unset_case_analysis $objects
    set own_arcs [expr {$all_constant_arcs - [constant_arcs]}]
    set_case_analysis $value $objects
    set names {}
    foreach object $objects {
      lappend names [get_full_name $object]
    }
    puts $handle [join [list $mode $line $command "" "" \
      "[join $names] at $value" "$own_arcs cell arcs disabled by this constant alone"] \t]
    continue
  }

  set options   [path_options $arguments]
  set search    [search_options $command $arguments]
  set endpoints [endpoints_of $options $search]

  set kinds {}
  set groups {}
  foreach pin $endpoints {
    dict incr kinds [endpoint_kind $pin]
    dict incr groups [register_group $pin]
  }
  puts $handle [join [list $mode $line $command [llength $endpoints] [count_text $kinds] \
    [count_text $groups] [start_groups $options $search]] \t]

  if {$list_pins} {
    foreach pin [lsort $endpoints] {
      puts $handle [join [list $mode $line pin [endpoint_kind $pin] $pin] \t]
    }
  }
}
close $handle

puts "exceptions $mode $stage: [llength $exceptions] read, $all_constant_arcs cell arcs\
  disabled by constants, report $output"
