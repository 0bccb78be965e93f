# ============================================================================
# topmetal2_space.drc  Space beside wide TopMetal2 lines
# ============================================================================

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# Drawn lines and fill
topmetal2 = input(134, 0) + input(134, 22)

# A layout without TopMetal2 holds nothing to check
if topmetal2.is_empty?
  extent.output("TM2.bR.input", "No TopMetal2 in the layout, so nothing was checked")
end

# Parts of a line wider than 5.0 um survive an opening by half that width
wide_width = 5.0
wide = topmetal2.sized(-wide_width / 2).sized(wide_width / 2)

# Space of 5.0 um to a wide part over a parallel run of more than 50.0 um
topmetal2.separation(wide, 5.0.um, projection, transparent, projection_limits(50.0.um + 1.dbu, nil)).output(
  "TM2.bR", "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, below 5.0 um")
