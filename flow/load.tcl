# ============================================================================
# load.tcl  Libraries and a saved stage for later stages
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# A stage that sets timing_corners before sourcing this file gets each of
# them as a corner of its own. Placement runs on the slow corner alone.
# A single corner is named as well, because the first scene that a second
# mode defines would otherwise replace the unnamed one of the first mode.
if {![info exists timing_corners]} {
  set timing_corners slow
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

proc load_stage {name} {
  read_db $::results_dir/$name.odb
}

# With several modes, the first one takes the session's corners and every
# further mode gets a scene of its own at each of them, so that repair sees
# all modes at once. Commands go back to the first mode at the end.
proc load_constraints {{modes {}}} {
  if {![file exists $::sdc_file]} {
    error "constraints $::sdc_file not found"
  }
  if {[llength $modes] == 0} {
    read_sdc $::sdc_file
  } else {
    foreach mode $modes {
      set ::SIGNOFF_MODE $mode
      read_sdc -mode $mode $::sdc_file
      if {$mode ne [lindex $modes 0] && ![info exists ::mode_scenes($mode)]} {
        set ::mode_scenes($mode) 1
        foreach corner $::timing_corners {
          define_scene ${corner}_$mode -mode $mode -liberty [set ::${corner}_libs]
        }
      }
    }
    unset ::SIGNOFF_MODE
    set_mode [lindex $modes 0]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Core-side net of a pad, by its name in the source (u_pad_scan_en)
proc pad_core_net {block plain_name pin} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $plain_name} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "pad $plain_name has no net on $pin"
      }
      return $net
    }
  }
  error "pad $plain_name not found"
}

# Extraction of a single-corner session, with the wire capacitance of the
# corner's own RC
proc scale_spef {from to scale} {
  set input  [open $from]
  set output [open $to w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string match {\**} $line]} {
      set section [lindex [split $line] 0]
    }
    if {$section eq "*D_NET" || ($section eq "*CAP" && [string is digit [string index $line 0]]
                                  && [string length $line] > 0)} {
      if {[regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double $value]} {
        set line "$head[expr {$value * $scale}]"
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

proc extract_corner {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set corner [lindex $::timing_corners 0]
  set scale $::wire_cap_scale($corner)
  if {$scale != 1.0} {
    set nominal [file join $::results_dir parasitics_nominal.spef]
    set scaled  [file join $::results_dir parasitics_$corner.spef]
    write_spef $nominal
    scale_spef $nominal $scaled $scale
    read_spef $scaled
    file delete $nominal
  }
}

# Extraction of a routed layout by OpenROAD's own extractor, the one whose
# parasitics the sign-off times. On the same routes the layout tool's
# extraction gives the same wire capacitance but far less resistance, cut
# resistance above all, so it puts the slew of long clock nets under the
# sign-off's. The layout goes over as DEF, and the corner's wire capacitance
# scale is applied to the SPEF's unit of capacitance. The tag names the log
# and the files, which are removed once read.
proc extract_routed {tag} {
  set folder [file join $::results_dir extract]
  file mkdir $folder [file join $::results_dir logs]
  set def     [file join $folder $tag.def]
  set nominal [file join $folder ${tag}_nominal.spef]
  set scaled  [file join $folder ${tag}.spef]
  set log     [file join $::results_dir logs extract_$tag.log]
  file delete $nominal $scaled
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $nominal
  if {[catch {exec {*}$::routed_extractor [file join $::flow_dir extract_routed.tcl] > $log 2>@1} message] ||
      ![file exists $nominal] || [file size $nominal] == 0} {
    error "extraction of the routed layout failed, see $log: $message"
  }
  set corner [lindex $::timing_corners 0]
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text whole value unit]} {
    error "extraction of the routed layout: no *C_UNIT line in $nominal"
  }
  set scale [expr {[string range $text {*}$value] * $::wire_cap_scale($corner)}]
  set text [string replace $text {*}$whole "*C_UNIT $scale [string range $text {*}$unit]"]
  set handle [open $scaled w]
  puts -nonewline $handle $text
  close $handle
  unset text
  read_spef $scaled
  file delete $def $nominal $scaled
  puts "extract_routed: $tag, wire capacitance of $corner times $::wire_cap_scale($corner)"
}

proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Pins of the clock network, from each clock port through buffers,
# inverters, muxes and clock gates to the clock pins of registers and SRAMs.
# The pad pins on the board side take the slew that the constraints give the
# board, so the network counts from the core side of the pads.
proc clock_network_iterms {} {
  set block [ord::get_db_block]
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
  set iterms {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match PAD* [$master getType]] && ![string match COVER* [$master getType]]} {
        lappend iterms $iterm
      }
      if {![$iterm isInputSignal] ||
          [regexp {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $iterms
}

# Pins of cells and macros over their slew limit, from the timer's own
# check. The pads' board side takes the slew of the board's load and is
# left out.
proc slew_violations {} {
  set block [ord::get_db_block]
  sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  set pins [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ni {CORE BLOCK}} {
      continue
    }
    if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
      dict set pins $name $slack
    }
  }
  return $pins
}

proc report_slew_violations {label} {
  set pins [slew_violations]
  set worst 0.0
  set worst_pin ""
  dict for {name slack} $pins {
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  puts [format "slew %s: %d pins over their limit, worst %.3f ns at %s" \
    $label [dict size $pins] $worst $worst_pin]
  return [dict size $pins]
}
