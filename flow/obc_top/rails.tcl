# obc_top weak supply rows. The first rows beside each tile's edge, at 0.81 and 1.08 um from it,
# share a VDD rail that the M5 and M6 straps reach only at the row's ends: sign-off's drop map of
# the first routed top read 2.04% there (limit 2%) and at most 9 mV anywhere else, and a trunk
# buffer left there read 2.13% on top-1.1-1. Cells move off those rows under a blockage that
# lasts for one legalization.

# the bands as {yMin yMax} in database units, one beside each tile row's inner edge
proc rail_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "obc_tile"} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
      lappend bands [list [expr {[$box yMin] - round(1.35 * $dbu)}] [expr {[$box yMin] - round(0.81 * $dbu)}]]
    } else {
      lappend bands [list [expr {[$box yMax] + round(0.81 * $dbu)}] [expr {[$box yMax] + round(1.35 * $dbu)}]]
    }
  }
  return [lsort -unique $bands]
}

proc on_rail_band {inst bands} {
  set box [$inst getBBox]
  foreach band $bands {
    if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

# placement blockages over the bands, across the core; the caller destroys them after legalizing
proc rail_blockages {block bands} {
  set core [$block getCoreArea]
  set blockages {}
  foreach band $bands {
    lappend blockages [odb::dbBlockage_create $block [$core xMin] [lindex $band 0] [$core xMax] [lindex $band 1]]
  }
  return $blockages
}
