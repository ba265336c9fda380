source $::env(NPRACH_ROOT)/flow/nprach_util.tcl

# UNIT FENCES
# Global placement puts the gather in the band's west end and spreads the
# accumulate pipelines over both ends of the die, where the band and the end
# channels have room, so that their nets to the group memories and to the
# accumulator memories cross the macro row (Units set in their channels
# record). Here each named unit gets an exclusive region for global placement
# only: the gather and the hop generator the channel between u_group_mem1
# and u_acc_mem_i0, each pair of accumulate pipelines the channel between its
# two memories, both full height (the band above the channel included). The
# regions are removed after global placement (flow/gpl_post.tcl), so that
# legalization, the tree and repair are as before. The fenced channels must be
# open to placement (NPRACH_OPEN_CHANNELS). Off unless NPRACH_UNIT_FENCES
# names units (gather, accumulate).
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

# REGIONS
# One exclusive region a fence: the channel east of the given macro, between
# the halos, from the core's south edge to its north edge.
proc fence_create {name west_macro units} {
  upvar 1 block block halo halo core core fence_macro fence_macro fence_unit fence_unit
  set west [[$fence_macro($west_macro) getBBox] xMax]
  set east ""
  foreach {other macro} [array get fence_macro] {
    set x [[$macro getBBox] xMin]
    if {$x > $west && ($east eq "" || $x < $east)} { set east $x }
  }
  set x0 [expr {$west + $halo}]
  set x1 [expr {$east - $halo}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach {inst unit} [array get fence_unit] {
    if {$unit ni $units || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    # Clock gates stay with the tree, which the project's script builds later.
    if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
    $group addInst $inst
    incr members
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set box_area [expr {($x1 - $x0) / double($dbu) * ([$core yMax] - [$core yMin]) / double($dbu)}]
  puts [format "unit_fences: %-12s %6d cells, %8.0f um2 in %8.0f um2 (%.0f%%) from x %.2f to %.2f um" \
    $name $members $area $box_area [expr {100.0 * $area / $box_area}] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

if {"gather" in $::env(NPRACH_UNIT_FENCES)} {
  fence_create fence_gather u_group_mem1 {u_gather u_hop}
}
if {"accumulate" in $::env(NPRACH_UNIT_FENCES)} {
  fence_create fence_accum0 u_acc_mem_i0 {u_accum.g_memory[0] u_accum.g_memory[1] u_acc_mem_i0 u_acc_mem_q0}
  fence_create fence_accum1 u_acc_mem_i1 {u_accum.g_memory[2] u_accum.g_memory[3] u_acc_mem_i1 u_acc_mem_q1}
}
