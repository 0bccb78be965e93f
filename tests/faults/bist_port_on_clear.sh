#!/bin/sh
# ===========================================================================
# bist_port_on_clear.sh  BIST port selected by a 64x64 wrapper's clear
# ===========================================================================

# deliberate test bug: the clear of every 64x64 SRAM wrapper loads its BIST
# port register with MEN set, so each core soft reset selects the macro's
# BIST port while BIST_EN is low. The macro ignores the port then, so only
# the port rule of the SRAM model can see it.
set -e
wrapper=rtl/sram_64x64.sv
awk '
  /^    end else if \(clear\) begin$/ { in_clear = 1 }
  in_clear && /^      bist_men_q  <= 1.b0;$/ { sub(/1.b0/, "1'"'"'b1"); in_clear = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$wrapper" > "$wrapper.new"
mv "$wrapper.new" "$wrapper"
test "$(grep -c "^      bist_men_q  <= 1'b1;\$" "$wrapper")" -eq 1
