# ============================================================================
# scan_swap.tcl  Flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 2_pads

# Runs before the power grid, because the scan flops are wider than the
# plain ones and the rails are drawn over rows that are already final.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable from its pad
# ----------------------------------------------------------------------------

set scan_enable [pad_core_net $block u_pad_scan_en p2c]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
    lappend unknown "[$inst getName] ($master)"
  }
}
if {[llength $unknown] > 0} {
  error "flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}

set swapped 0
foreach inst $flops {
  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set latches 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dl?* [[$inst getMaster] getName]] &&
      ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr latches
  }
}
puts "scan swap: $swapped flops replaced, $latches latches left as they are"

save_stage 3_scan
