# ============================================================================
# sram_diodes.tcl  Antenna diodes at the SRAM inputs and their loads
# ============================================================================

# Sourced by route_global.tcl before the global route. The SRAM LEFs carry
# no antenna areas, so check_antennas can't see a long wire into an SRAM
# gate, nor one from an SRAM output that reaches a gate on a lower metal
# only. Every SRAM input and every gate that an SRAM drives gets a diode
# of its own beside the pin.

set diode_master [$db findMaster $antenna_diode]

set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend protected [list $net $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend protected [list $net $load]
        }
      }
    }
  }
}

set diodes 0
foreach entry $protected {
  lassign $entry net iterm
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "sram diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
