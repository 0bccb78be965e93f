# ============================================================================
# extract_routed.tcl  Parasitics of a routed layout by OpenROAD's extractor
# ============================================================================

# Run by OpenROAD itself, not by the layout tool, on the DEF that the proc
# extract_routed (load.tcl) writes. It extracts at the nominal rules of the
# kit, as the sign-off's parasitics check does; each corner's wire
# capacitance scale is applied by the caller.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
