# ============================================================================
# scan_order.tcl  Scan chain taken again by clock leaf
# ============================================================================

# Sourced by cts.tcl once the trees stand, before timing repair. The chain
# of scan_stitch.tcl runs through each band of scan_band microns by x, so
# that most links join flops on different leaf nets and see the skew
# between them. In trial D of run r20, 300 of 444 hold cells stood before
# SCD pins. Within each band the flops of one leaf net now follow each
# other, the groups taken in the band's direction by their mean x. The
# first and the last flop of the chain keep their places, so the scan ports
# stay as they are.

set block [ord::get_db_block]
set band  [expr {round($scan_band * [$block getDbUnitsPerMicron])}]

proc scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc q_net {flop} {
  [$flop findITerm Q] getNet
}

# Buffers, inverters and delay cells that repair put or reused between a Q
# pin and the next SCD pin. Spare cells stand without loads on purpose.
proc chain_cell {inst} {
  expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] &&
        ![string match spare* [$inst getName]] && ![$inst isDoNotTouch]}
}

# Flop whose Q drives the net, through chain cells
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return $inst
    }
    if {![chain_cell $inst]} {
      return NULL
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Present chain
# ----------------------------------------------------------------------------

set flops {}
set next [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  lappend flops $inst
  set previous [chain_driver [[$inst findITerm SCD] getNet]]
  if {$previous ne "NULL"} {
    dict set next $previous $inst
    dict set has_previous $inst 1
  }
}
set heads [lmap flop $flops {expr {[dict exists $has_previous $flop] ? [continue] : $flop}}]
if {[llength $heads] != 1} {
  error "scan chain: [llength $heads] flops without a scan predecessor, expected 1"
}
set chain [lindex $heads 0]
while {[dict exists $next [lindex $chain end]]} {
  lappend chain [dict get $next [lindex $chain end]]
}
if {[llength $chain] != [llength $flops]} {
  error "scan chain: [llength $chain] of [llength $flops] flops reached from the head"
}
set head [lindex $chain 0]
set tail [lindex $chain end]

# ----------------------------------------------------------------------------
# Order by band and leaf
# ----------------------------------------------------------------------------

set groups [dict create]
foreach flop [lrange $chain 1 end-1] {
  lassign [$flop getLocation] x y
  set row [expr {$y / $band}]
  set leaf [[$flop findITerm CLK] getNet]
  dict lappend groups [list $row $leaf] [list $x $flop]
}
set entries {}
dict for {key members} $groups {
  lassign $key row leaf
  set sign [expr {$row % 2 == 0 ? -1 : 1}]
  set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
  foreach member $members {
    lappend entries [list $row [expr {$sign * $mean}] [expr {$sign * [lindex $member 0]}] [lindex $member 1]]
  }
}
set middle [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $entries]]] {
  lindex $entry 3
}]

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

set leaf_links 0
set previous $head
foreach flop [concat $middle [list $tail]] {
  [$flop findITerm SCD] connect [q_net $previous]
  if {[[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
    incr leaf_links
  }
  set previous $flop
}

# Chain cells left without a load are removed
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![chain_cell $inst]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
    }
    if {$loads == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
}

puts "scan chain by leaf: [llength $chain] flops, $leaf_links links within a leaf net, $removed chain cells removed"
