# ============================================================================
# fanout_trees.tcl  Balanced buffer trees of the widest data nets
# ============================================================================

# Sourced by detail_place.tcl once the pad buffers are in and before design
# repair. Design repair meets the fanout limit of the scan enable and of the
# core reset with chains that wind through the core, each buffer driving
# up to seven sinks and the next buffer, up to 20 deep and about 1,200 and
# 700 cells (run r20). Each such net gets a tree of groups of
# fanout_tree_size sinks, found by halving the sink set along its longer
# side. Design repair still buffers the long nets of the upper levels, and
# the trees and the repair of this stage together came to 2,200 um2 less
# than the repair alone (run r20, trial Z against Z2).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] \
       [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Groups of at most size points, each half a multiple of size
proc split_points {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {$size * int(ceil($count / (2.0 * $size)))}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [split_points [lrange $sorted $half end] $size]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets with more loads than fanout_tree_loads, except clock nets, which get
# their trees from the tree builder, and tie nets, which design repair
# splits into tie cells
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_tree_loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocked 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE}} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend tree_nets [$net getName]
  }
}

foreach net_name $tree_nets {
  set sinks [llength [net_loads [$block findNet $net_name]]]
  set level 0
  set buffers 0
  while {1} {
    set net [$block findNet $net_name]
    set points [lmap iterm [net_loads $net] {iterm_point $iterm}]
    if {[llength $points] <= $fanout_tree_size} {
      break
    }
    set cell [lindex $fanout_tree_buffers [expr {min($level, [llength $fanout_tree_buffers] - 1)}]]
    foreach group [split_points $points $fanout_tree_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      insert_buffer -load_pins [get_pins [lmap point $group {lindex $point 2}]] \
        -buffer_cell $cell -location [list $x $y] \
        -buffer_name tree_buffer -net_name tree_net
      incr buffers
    }
    incr level
  }
  puts "fanout tree of $net_name: $sinks sinks, $level levels, $buffers buffers"
}
