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
if {![info exists timing_corners]} {
  set timing_corners slow
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [set ${timing_corners}_libs] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::results_dir/$name.odb
}

proc load_constraints {} {
  if {![file exists $::sdc_file]} {
    error "constraints $::sdc_file not found"
  }
  read_sdc $::sdc_file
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

proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}
