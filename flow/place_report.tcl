# SLOW CORNER, PLACEMENT PARASITICS
set results $::env(RESULTS)
read_db $results/3_3_place_gp.odb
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

# PICTURE
if {[info exists ::env(IMAGE)] && $::env(IMAGE) ne ""} {
  save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
}
