# Usage: openroad -exit handoff_views.tcl, with ODB and OUT set.
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)/nprach.lef

# PINS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pins [open $::env(OUT)/nprach_pins.csv w]
puts $pins "pin,direction,edge,layer,x_um,y_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set edge [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y <= [$die yMin] + 1000 ? "south" : "north"}]
      puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
close $pins
