# ============================================================================
# check_soft_reset_path.tcl  Core soft reset to the output registers
# ============================================================================

# The output registers of pwm, gate_en and fault_n follow rst_n alone. When
# a core soft reset begins, the datapath reset clears registers that feed
# them through their asynchronous clear, at a point of the cycle that timing
# does not bound. The pulse register must block every such value before it
# reaches them. With the clear arcs enabled and every load of the pulse held
# at its pulse level, except the loads that lead to the datapath reset
# itself, no path from the pulse register may reach the output registers.
set timing_corners slow
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage [setting_from_env STAGE final]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corner

set block [ord::get_db_block]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# ----------------------------------------------------------------------------
# Pulse register and output registers
# ----------------------------------------------------------------------------

set pulse_register ""
set ends {}
foreach inst [$block getInsts] {
  set plain [plain_name $inst]
  if {[regexp {^u_core\.u_spi_regs\.core_soft_rst\$} $plain]} {
    set pulse_register $inst
  }
  if {[regexp {^u_core\.g_pwm\[\d\]\.u_pwm_bank\.(pwm|changed)\[\d+\]\$} $plain] ||
      [regexp {^u_core\.u_fault_ctrl\.(gate_en|gate_changed_q|fault_n|fault_n_changed_q)(\[\d\])?\$} $plain]} {
    lappend ends [get_pins "[$inst getName]/D"]
  }
}
if {$pulse_register eq "" || [llength $ends] != 54} {
  puts "soft reset path: FAIL, pulse register [expr {$pulse_register eq "" ? "missing" : "found"}] and [llength $ends] output registers (54 expected)"
  exit 1
}
set pulse [get_pins "[$pulse_register getName]/CLK"]

# The pulse reaches the output registers as data, timed as any clk path
set timed [find_timing_paths -from $pulse -to $ends -path_delay max]
if {[llength $timed] == 0} {
  puts "soft reset path: FAIL, the pulse register reaches no output register"
  exit 1
}
set pulse_slack [get_property [lindex $timed 0] slack]
report_checks -from $pulse -to $ends -path_delay max -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Loads of the pulse
# ----------------------------------------------------------------------------

# Leaf loads of the pulse register through its buffers
proc pulse_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[pulse_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Whether a cell's outputs reach a clear pin of the datapath reset
# synchronizer through logic
proc reaches_reset {inst depth} {
  if {$depth > 8} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[regexp {^u_core\.u_rst_dp\.} [plain_name $next]] && [[$load getMTerm] getName] eq "RESET_B"} {
        return 1
      }
      if {![string match sg13g2_*df* [[$next getMaster] getName]] && [reaches_reset $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set held 0
set reset_loads 0
foreach iterm [pulse_loads [[$pulse_register findITerm Q] getNet]] {
  set inst [$iterm getInst]
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[reaches_reset $inst 0]} {
    incr reset_loads
    continue
  }
  set_case_analysis 1 [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  incr held
}
puts "soft reset path: $held pulse loads held at 1, $reset_loads leading to the datapath reset left free"
if {$reset_loads == 0} {
  puts "soft reset path: FAIL, no load of the pulse leads to the datapath reset"
  exit 1
}

# ----------------------------------------------------------------------------
# Cleared values at the output registers
# ----------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled 1
set reached {}
foreach end $ends {
  set paths [find_timing_paths -from $pulse -to $end -path_delay max]
  if {[llength $paths] > 0} {
    if {[llength $reached] == 0} {
      report_checks -from $pulse -to $end -path_delay max -format full -digits 3
    }
    lappend reached [get_full_name $end]
  }
}

if {[llength $reached] > 0} {
  puts [format "soft reset path: FAIL, cleared values reach %d of 54 output registers (first %s)" \
    [llength $reached] [lindex $reached 0]]
  exit 1
}
puts [format "soft reset path: pass, no cleared value reaches the 54 output registers while the pulse is held, pulse to outputs %.3f ns slack (slow, func)" $pulse_slack]
