# ============================================================================
# decap.tcl  Decap cells spread evenly over the free sites
# ============================================================================

# Sourced by route_global.tcl with the design placed. No placed cell moves.

# ----------------------------------------------------------------------------
# Free intervals of every row
# ----------------------------------------------------------------------------

set cell_area 0.0
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match PAD* [$master getType]] ||
      [string match COVER* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set gaps {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set x [$box xMin]
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    if {$end <= [$box xMin] || $start > [$box xMax]} {
      continue
    }
    if {$start > $x} {
      lappend gaps [list $y $x $start [$row getOrient]]
      set free_area [expr {$free_area + ($start - $x) * double([$box getDY]) / $dbu / $dbu}]
    }
    set x [expr {max($x, $end)}]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every gap earns a share of the target in proportion to its width, and a
# decap goes in wherever the earned credit covers one, so the decap follows
# the free sites evenly across the core.
set decap_master [$db findMaster $decap_cell]
set decap_width  [$decap_master getWidth]
set decap_area   [expr {$decap_width * double([$decap_master getHeight]) / $dbu / $dbu}]
set target       [expr {$decap_share * $cell_area}]
set rate         [expr {$target / $free_area}]
set credit 0.0
set placed 0
foreach gap $gaps {
  lassign $gap y x0 x1 orient
  set credit [expr {$credit + ($x1 - $x0) * $rate}]
  set x $x0
  while {$credit >= $decap_width && $x + $decap_width <= $x1} {
    set decap [odb::dbInst_create $block $decap_master "decap_$placed"]
    $decap setOrient $orient
    $decap setLocation $x $y
    $decap setPlacementStatus PLACED
    set x [expr {$x + $decap_width}]
    set credit [expr {$credit - $decap_width}]
    incr placed
  }
}
puts [format "decap: %d cells, %.0f um2, %.2f %% of %.0f um2 of cells" \
  $placed [expr {$placed * $decap_area}] [expr {100.0 * $placed * $decap_area / $cell_area}] $cell_area]
