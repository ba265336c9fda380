source $::env(NPRACH_ROOT)/flow/nprach_util.tcl

# UNIT FENCES
# Global placement puts the gather in the band's west end and spreads the
# accumulate pipelines over both ends of the die, where the band and the end
# channels have room, so that their nets to the group memories and to the
# accumulator memories cross the macro row (Units set in their channels
# record). After global placement, and before the chains are stitched by
# location, each named unit is moved into its channel: the gather and the hop
# generator into the channel between u_group_mem1 and u_acc_mem_i0, each pair
# of accumulate pipelines with the logic of its two memories' interfaces into
# the channel between those memories. The move maps each cell's rank
# in x and in y onto the channel's width and height, so the placer's order
# inside the unit stays; legalization then makes the sites legal. Global placement's own regions
# cannot do this: with the macros outside a region, this OpenROAD counts
# their area as fixed area inside it, gets a negative utilization and stops
# with GPL-0304 or leaves the region unspread (trials kA to kC). Off unless
# NPRACH_UNIT_FENCES names units (gather, accumulate).
if {[string trim $::env(NPRACH_UNIT_FENCES)] eq ""} {
  puts "unit_fences: off (NPRACH_UNIT_FENCES is empty)"
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(NPRACH_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
foreach macro [nprach_macros] {
  set fence_macro([nprach_wrapper_name $macro]) $macro
}

# UNIT OF EACH CELL
# A register keeps its unit in its name; a gate takes the unit of the first
# register or gate with a unit that it drives, found in up to 12 passes.
set unit_pattern {^(g_lane\[\d\]\.u_lane|u_accum\.g_memory\[\d\]|u_acc_mem_[iq]\d|u_group_mem\d|u_grid_mem|u_[a-z_]+)}
array unset fence_unit
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set plain [string map {\\ {}} [$inst getName]]
  if {[string first "\$_" $plain] >= 0 && [regexp $unit_pattern $plain -> unit]} {
    # The read port's address and select registers of an accumulator memory
    # take the search's logic, which stays where placement put it.
    if {[regexp {^u_acc_mem_[iq]\d\.(address1|select1_n)} $plain]} {
      append unit .port1
    }
    set fence_unit($inst) $unit
  } else {
    lappend pending $inst
  }
}
for {set pass 0} {$pass < 12 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach inst $pending {
    set found ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[info exists fence_unit($other)]} {
          set found $fence_unit($other)
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found ne ""} {
      set fence_unit($inst) $found
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $pending]} break
  set pending $left
}
puts "unit_fences: [array size fence_unit] cells have a unit, [llength $pending] have none"

# MOVES
# The fence is the channel east of the given macro, between the halos, from
# the core's south edge to the macro's north edge or, for the narrow
# accumulate channels, to the core's north edge, less a margin of 2 um. The
# band above the gather's channel is left to the lanes, which fill it.
proc fence_move {name west_macro units full_height} {
  upvar 1 block block halo halo core core fence_macro fence_macro fence_unit fence_unit
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set west [[$fence_macro($west_macro) getBBox] xMax]
  set east ""
  foreach {other macro} [array get fence_macro] {
    set x [[$macro getBBox] xMin]
    if {$x > $west && ($east eq "" || $x < $east)} { set east $x }
  }
  set x0 [expr {$west + $halo + $margin}]
  set x1 [expr {$east - $halo - $margin}]
  set y0 [expr {[$core yMin] + $margin}]
  set y1 [expr {[$core yMax] - $margin}]
  if {!$full_height} {
    set y1 [expr {[[$fence_macro($west_macro) getBBox] yMax] - $margin}]
  }
  set members {}
  set xs {}
  set ys {}
  set area 0.0
  foreach {inst unit} [array get fence_unit] {
    if {$unit ni $units || [$inst getPlacementStatus] ne "PLACED"} continue
    # Clock gates stay with the tree, which the project's script builds later.
    if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
    lappend members $inst
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set count [llength $members]
  if {$count == 0} {
    utl::error FLW 930 "unit_fences: no placed cell of $units"
  }
  # Quantile map: the cell of rank r in x (in y) goes to r / count of the
  # channel's width (height), which keeps the order and spreads evenly.
  set by_x [lsort -integer -index 1 [lmap inst $members x $xs {list $inst $x}]]
  set by_y [lsort -integer -index 1 [lmap inst $members y $ys {list $inst $y}]]
  set rank 0
  foreach entry $by_x {
    set fx([lindex $entry 0]) [expr {($rank + 0.5) / $count}]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    set fy([lindex $entry 0]) [expr {($rank + 0.5) / $count}]
    incr rank
  }
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($x0 + $fx($inst) * ($x1 - $x0 - $width))}]
    set y [expr {round($y0 + $fy($inst) * ($y1 - $y0 - $height))}]
    $inst setLocation $x $y
  }
  set ux0 [lindex $by_x 0 1]
  set ux1 [lindex $by_x end 1]
  set uy0 [lindex $by_y 0 1]
  set uy1 [lindex $by_y end 1]
  set box_area [expr {($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu)}]
  puts [format "unit_fences: %-12s %6d cells, %8.0f um2 from (%.0f %.0f)-(%.0f %.0f) into (%.2f %.2f)-(%.2f %.2f) um, %.0f%% of it" \
    $name $count $area [expr {$ux0 / double($dbu)}] [expr {$uy0 / double($dbu)}] [expr {$ux1 / double($dbu)}] [expr {$uy1 / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100.0 * $area / $box_area}]]
}

if {"gather" in $::env(NPRACH_UNIT_FENCES)} {
  fence_move gather u_group_mem1 {u_gather u_hop} 0
}
if {"accumulate" in $::env(NPRACH_UNIT_FENCES)} {
  fence_move accumulate0 u_acc_mem_i0 {u_accum.g_memory[0] u_accum.g_memory[1] u_acc_mem_i0 u_acc_mem_q0} 1
  fence_move accumulate1 u_acc_mem_i1 {u_accum.g_memory[2] u_accum.g_memory[3] u_acc_mem_i1 u_acc_mem_q1} 1
}
