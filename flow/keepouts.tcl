source [file dirname [info script]]/nprach_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set halo $::env(NPRACH_MACRO_HALO)

# KEEP-OUTS
# A halo on the sides that face logic; the strip below each macro carries only
# the wires to its south pins.
proc blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
set boxes {}
foreach inst [nprach_macros] {
  set box [$inst getBBox]
  lappend boxes [list [nprach_wrapper_name $inst] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set boxes [lsort -real -index 1 $boxes]
foreach box $boxes {
  lassign $box name x0 x1 top
  blockage [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] [expr {$top + $halo}]
}

# CHANNEL MOUTHS
# Narrow channels filled to the top overflow global routing where they meet
# the band, so their top 30 um is kept for buffers only.
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] name x0 west_edge top
  lassign [lindex $boxes $i] name east_edge
  set west_edge [expr {$west_edge + $halo}]
  set east_edge [expr {$east_edge - $halo}]
  if {$east_edge - $west_edge < 80} {
    set mouth [blockage $west_edge [expr {$top - 30}] $east_edge [expr {$top + $halo}]]
    $mouth setSoft
  }
}
