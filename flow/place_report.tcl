# SLOW CORNER, PLACEMENT PARASITICS
set results $::env(RESULTS)
read_db $results/3_5_place_dp.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
proc group_slacks {group} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}
foreach clock {clk hclk} {
  set slacks [group_slacks $clock]
  if {![llength $slacks]} {
    utl::error FLW 911 "place_report: no setup paths in group $clock"
  }
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "place_report: %s setup WNS %.3f ns, TNS %.2f ns, %d of %d endpoints failing" \
    $clock [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
}
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -path_group clk -fields {slew cap fanout}

# MACROS AND SUPPLIES
# Every macro lies inside the core on the manufacturing grid, overlaps no other
# macro and has each supply pin on a supply net; each supply net is one piece.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  utl::error FLW 912 "place_report: no macro found"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 913 "place_report: macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    utl::error FLW 914 "place_report: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
        && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      utl::error FLW 915 "place_report: macros [$inst getName] and [$other getName] overlap"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      utl::error FLW 916 "place_report: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    check_power_grid -net [$net getName]
  }
}
puts "place_report: [llength $macros] macros legal, supplies connected"

# PICTURE
if {[info exists ::env(IMAGE)] && $::env(IMAGE) ne ""} {
  save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
}
