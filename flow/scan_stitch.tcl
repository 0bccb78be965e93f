# ============================================================================
# scan_stitch.tcl  One scan chain ordered by placement
# ============================================================================

set block [ord::get_db_block]

set scan_in_net  [pad_core_net $block u_pad_scan_in p2c]
set scan_out_net [pad_core_net $block u_pad_scan_out c2p]

# ----------------------------------------------------------------------------
# Output gate
# ----------------------------------------------------------------------------

# The core drives scan_out through test_mode AND scan_in. Its scan_in input
# is moved to the end of the chain.
set gate_input NULL
foreach iterm [$scan_out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $scan_in_net} {
        set gate_input $input
      }
    }
  }
}
if {$gate_input eq "NULL"} {
  error "no gate between scan_in and scan_out found"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are taken in horizontal bands from south to north, east to west in
# the first band and turning at the end of each.
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set entries {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? -$x : $x}]
    lappend entries [list $row $key $inst]
  }
}
set chain [lmap entry [lsort -integer -index 0 \
  [lsort -integer -index 1 $entries]] {lindex $entry 2}]

# A synchronizer's first stage must not end the chain, because its output
# would then reach a port through logic.
set last [expr {[llength $chain] - 1}]
for {set index $last} {$index >= 0} {incr index -1} {
  set name [[lindex $chain $index] getName]
  if {![string match *stage1_q* $name] && ![string match *_meta* $name]} {
    break
  }
}
if {$index < 0} {
  error "every scan flop is a synchronizer stage"
}
set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set previous $scan_in_net
set count 0
foreach flop $chain {
  [$flop findITerm SCD] connect $previous
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_chain_$count"]
  }
  set previous [$output getNet]
  incr count
}
$gate_input disconnect
$gate_input connect $previous

puts "scan chain: $count flops from scan_in to [[$gate_input getInst] getName]"
