# Usage: openroad -exit power_sources.tcl, with ODB set to a database with the power grid.
# Prints the [power] sources for the signoff configuration.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# MET5 STRAP ENDS ON THE WEST AND EAST EDGES
foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] <= [$box getDY]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set half [expr {[$box getDY] / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + $half}] $y]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - $half}] $y]
      }
    }
  }
  if {![llength $points]} {
    error "power_sources: no met5 strap of $net_name reaches the west or east edge"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
