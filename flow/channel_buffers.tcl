source $::env(NPRACH_ROOT)/flow/nprach_util.tcl

# BUFFERS OUT OF THE MACRO ROW
# Repair puts its buffers on the straight line between a net's pins and
# legalization sets them on the nearest free sites, which along the macro row
# are the channels and the die's ends. A chain of such buffers then has pins
# below the macros' top on both sides of a macro, and global route runs it
# straight across the macro, where met1 to met4 have no room: on route-7's
# tree database, 768 nets had pins below the macros' top on both sides of a
# macro, with 1,171 of their pins on repair buffers (Units fenced into their
# channels record). Before each legalization after repair, every buffer that
# repair inserted and that lies below the macros' top, on a net with a pin
# below the top on the other side of a macro, is set in the band above, at
# the same x; legalization then finds its site. Repeated until no buffer
# moves, since moving one changes its neighbours' nets. Off unless
# NPRACH_CHANNEL_BUFFERS is 1.
if {![info exists ::env(NPRACH_CHANNEL_BUFFERS)] || !$::env(NPRACH_CHANNEL_BUFFERS)} {
  puts "channel_buffers: off"
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spans {}
set macro_top 0
foreach macro [nprach_macros] {
  set box [$macro getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
set band_y [expr {$macro_top + round(($::env(NPRACH_MACRO_HALO) + 3) * $dbu)}]

proc channel_buffers_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [[$other getInst] getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $pins
}

set moved 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set moves 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|place|rebuffer|split|max_cap|max_length|load_slew|buffer|fanout|clone)\d+$} [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $macro_top} continue
    set low [lmap pin [channel_buffers_pins $inst] {expr {[lindex $pin 1] < $macro_top ? [lindex $pin 0] : [continue]}}]
    set crosses 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x0} {
        foreach px $low { if {$px > $x1} { set crosses 1; break } }
      } elseif {$x > $x1} {
        foreach px $low { if {$px < $x0} { set crosses 1; break } }
      }
      if {$crosses} break
    }
    if {!$crosses} continue
    set width [[$inst getMaster] getWidth]
    set new_x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
    $inst setLocation $new_x $band_y
    incr moves
  }
  incr moved $moves
  if {$moves == 0} break
}
puts "channel_buffers: $moved repair buffers set from the macro row into the band in [expr {$pass}] passes"
