source [file dirname [info script]]/nprach_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macros [nprach_macros]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getHeight] / double($dbu)}]
set macro_height [expr {[$master getWidth] / double($dbu)}]
set halo $::env(NPRACH_MACRO_HALO)
set slots [nprach_macro_slots $core_x0 $macro_width]

# ROW HEIGHT
# Macro edges sit 0.8 um above a multiple of 6.9 um from the die origin, an
# offset known to route at the SRAM pins where others overflow.
lassign $::env(NPRACH_MACRO_GRID) grid_pitch grid_offset
set target [expr {$core_y0 + $::env(NPRACH_MACRO_ABOVE_CORE)}]
set macro_y [expr {$grid_offset + round(($target - $grid_offset) / $grid_pitch) * $grid_pitch}]
puts "macros: row at y [format %.2f $macro_y] um, [format %.2f [expr {$macro_y - $core_y0}]] um above the core edge"

# PLACEMENT
if {[llength $macros] != [llength $::env(NPRACH_MACRO_ORDER)]} {
  utl::error FLW 903 "macros: [llength $macros] SRAMs in the netlist, [llength $::env(NPRACH_MACRO_ORDER)] slots"
}
foreach inst $macros {
  set name [nprach_wrapper_name $inst]
  set slot [lsearch -exact $::env(NPRACH_MACRO_ORDER) $name]
  if {$slot < 0} {
    utl::error FLW 904 "macros: [$inst getName] has no slot in the row"
  }
  set orient [lindex $::env(NPRACH_MACRO_ORIENT) $slot]
  set x [dict get $slots $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-14s %-6s at %9.3f %8.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
