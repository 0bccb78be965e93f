# ============================================================================
# check_decap.tcl  Decap share of the standard-cell area
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file [setting_from_env DEF $results_dir/final.def]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells count without fill and decap, as in the utilization
set cell_area  0.0
set decap_area 0.0
set decaps     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match sg13g2_decap* $name]} {
    set decap_area [expr {$decap_area + $area}]
    incr decaps
  } elseif {[string match CORE* [$master getType]] && ![string match sg13g2_fill* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$cell_area == 0.0} {
  puts "decap check: no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * $decap_area / $cell_area}]
set limit [expr {100.0 * $decap_minimum}]
puts [format "decap %d cells, %.0f um2 over %.0f um2 of cells: %.2f %% (at least %.1f %%)" \
  $decaps $decap_area $cell_area $share $limit]
if {$share < $limit} {
  puts "decap check: FAIL"
  exit 1
}
puts "decap check: pass"
