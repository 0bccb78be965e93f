# ============================================================================
# picture.tcl  Layout picture of a saved stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage [setting_from_env STAGE 3_dpl]
set image [setting_from_env IMAGE $results_dir/placed.png]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $results_dir/$stage.def

set area [setting_from_env AREA {}]
if {$area eq ""} {
  save_image -width 800 $image
} else {
  save_image -width 800 -area $area $image
}
