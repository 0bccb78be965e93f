#!/bin/sh
# ===========================================================================
# bist_fail_held_clear.sh  BIST compare results held clear
# ===========================================================================

# deliberate test bug: the BIST controller drives the compare clear of every
# SRAM wrapper in each cycle, so no wrapper ever records a mismatch and a
# failing SRAM passes BIST.
set -e
bist=rtl/mbist.sv
grep -q '^      bist_clr  <= (state_q == CLEAR);$' "$bist"
sed -i 's/^      bist_clr  <= (state_q == CLEAR);$/      bist_clr  <= 1'"'"'b1;/' "$bist"
grep -q "^      bist_clr  <= 1'b1;\$" "$bist"
