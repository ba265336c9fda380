# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macros {}
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
      set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin ne "NULL"} {
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
  }
}

# The outline is sized for the scan-inserted netlist that will be placed.
set measured_area $cell_area
set cell_area [expr {$cell_area + $scan_growth}]
# The flow stub stands in for the RTL with a small netlist; it gives the area to size for.
if {[info exists ::env(NPRACH_CELL_AREA_UM2)] && $::env(NPRACH_CELL_AREA_UM2) ne ""} {
  set cell_area $::env(NPRACH_CELL_AREA_UM2)
}
# The revised outline keeps the base's figures, so it is sized for the base's area.
if {[info exists ::env(NPRACH_BASE_OUTLINE)] && $::env(NPRACH_BASE_OUTLINE) ne ""} {
  set base_outline [open $::env(NPRACH_BASE_OUTLINE)]
  set base_text [read $base_outline]
  close $base_outline
  if {![regexp {[^_]"cell_area_um2": ([0-9.]+)} $base_text -> cell_area]} {
    utl::error FLW 902 "outline: no cell area in $::env(NPRACH_BASE_OUTLINE)"
  }
}
if {![llength $macros]} {
  utl::error FLW 901 "outline: no macros in the netlist"
}

# TURNED MACRO FOOTPRINT
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getHeight]) / $dbu}]
set macro_height [expr {double([$master getWidth]) / $dbu}]
set halo $::env(NPRACH_MACRO_HALO)
set above $::env(NPRACH_MACRO_ABOVE_CORE)
set count [llength $macros]
set footprint [expr {$count * ($macro_width + 2 * $halo) * ($macro_height + $halo + $above)}]

# CORE OUTLINE
# The length follows the macro row and its channels; the height gives the cells
# the target share of what the macros, their halos and the south channel leave free.
set site_width 0.46
set row_height 2.72
set gaps [tcl::mathop::+ {*}$::env(NPRACH_MACRO_GAPS)]
set core_width [expr {ceil(($gaps + $count * $macro_width) / $site_width) * $site_width}]
set utilization [expr {$::env(NPRACH_UTILIZATION) / 100.0}]
set core_height [expr {ceil(($cell_area / $utilization + $footprint) / $core_width / $row_height) * $row_height}]
set free_area [expr {$core_width * $core_height - $footprint}]

# NORTH STRIP
# The die gives up exactly the neighbour's share; the core gives up whole rows,
# so the north margin takes the rest of the last row.
set strip 0.0
set strip_rows 0.0
if {$::env(NPRACH_STRIP_FRACTION) > 0} {
  set strip [expr {round($::env(NPRACH_STRIP_FRACTION) * $free_area / $core_width * 100) / 100.0}]
  set strip_rows [expr {ceil($strip / $row_height) * $row_height}]
}
set base_height $core_height
set core_height [expr {$core_height - $strip_rows}]
set final_free [expr {$core_width * $core_height - $footprint}]

# DIE
lassign $::env(NPRACH_DIE_MARGIN) margin_x margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_y1 [expr {$margin_y + $base_height + $margin_y - $strip}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $margin_x}] $die_y1]
set ::nprach_base_die_height [expr {$base_height + 2 * $margin_y}]

puts "outline: measured cell area [format %.0f $measured_area] um2, scan flops add [format %.0f $scan_growth] um2, sized for [format %.0f $cell_area] um2"
puts "outline: $count macros turned to [format %.2f $macro_width] x [format %.2f $macro_height] um, footprint with halo $halo and south channel $above: [format %.0f $footprint] um2"
puts "outline: core length = channels $gaps + $count x [format %.2f $macro_width] = [format %.2f $core_width] um"
puts "outline: core height = ([format %.0f $cell_area] / $utilization + [format %.0f $footprint]) / [format %.2f $core_width] = [format %.2f $base_height] um (whole rows)"
puts "outline: north strip [format %.2f $strip] um of die, [format %.2f $strip_rows] um of core rows"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.2f [expr {$core_width / $core_height}]], cells fill [format %.1f [expr {100 * $cell_area / $final_free}]]% of [format %.0f $final_free] um2"
puts "outline: DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"

set report [open $::env(REPORTS_DIR)/outline.json w]
puts $report [format {{"measured_cell_area_um2": %.1f, "cell_area_um2": %.1f, "footprint_um2": %.1f, "core_width_um": %.3f, "base_core_height_um": %.3f, "strip_um": %.3f, "core_height_um": %.3f, "free_area_um2": %.1f, "utilization_pct": %.2f, "die_area": "%s", "core_area": "%s"}} \
  $measured_area $cell_area $footprint $core_width $base_height $strip $core_height $final_free \
  [expr {100 * $cell_area / $final_free}] $::env(DIE_AREA) $::env(CORE_AREA)]
close $report
