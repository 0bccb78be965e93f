# ============================================================================
# keepout.tcl  Keep-out box in die coordinates for the GDS stream
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

puts [format "%.2f %.2f %.2f %.2f" [expr {$core_x0 + $keepout_x0}] $core_y0 \
  [expr {$core_x0 + $core_width}] [expr {$core_y0 + $keepout_y1}]]
