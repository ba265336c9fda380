# Usage: openroad -exit clock_report.tcl, with ODB, SDC, MODE, CORNER, LIBS and SPEF set.
# One mode and one corner a session, on the final layout with extracted parasitics.
foreach name {ODB SDC MODE CORNER LIBS SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(SPEF)] {
  if {![file exists $file]} { error "clock_report: $file is missing" }
}
read_db $::env(ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# INSERTION DELAY AND SKEW
proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

set tag "clock_report: $::env(MODE) $::env(CORNER)"
set setup_report [captured "report_clock_skew -setup"]
set hold_report [captured "report_clock_skew -hold"]
foreach clock {clk hclk} {
  set text [captured "report_clock_latency -clocks $clock"]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $text -> early late skew]} {
    error "clock_report: no latency section for $clock\n$text"
  }
  # report_clock_skew fails with -clocks in this build, so both clocks are read from one report.
  foreach check {setup hold} {
    set skew_$check ""
    foreach section [split [string map [list "\nClock " "\x01Clock "] [set ${check}_report]] "\x01"] {
      if {[regexp "^\\s*Clock $clock\n.*\\s(-?\[0-9.\]+) $check skew" $section -> value]} {
        set skew_$check $value
      }
    }
    if {[set skew_$check] eq ""} {
      error "clock_report: no $check skew for $clock\n[set ${check}_report]"
    }
  }
  puts [format "%s %s insertion %.3f to %.3f ns, latency skew %.3f ns, setup skew %.3f ns, hold skew %.3f ns" \
    $tag $clock $early $late $skew $skew_setup $skew_hold]
}

# SRAM CLOCK PINS AGAINST THE REGISTERS
set sram_pins [get_pins -quiet *u_macro/clk?]
if {![llength $sram_pins]} { error "clock_report: no SRAM clock pins found" }
foreach pin $sram_pins {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "%s SRAM %s arrival %.3f ns" $tag [get_full_name $pin] $arrival]
}

# CLOCK-TREE SLEW
set worst 0.0
set worst_pin ""
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {!$pins} { error "clock_report: no clock-tree pins found" }
puts [format "%s clock-tree slew worst %.3f ns at %s over %d pins" $tag $worst $worst_pin $pins]

# The constraints limit every transition, clock paths included, to the value given here.
if {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] && $worst > $::env(CLOCK_SLEW_LIMIT_NS)} {
  puts "$tag clock-tree slew over $::env(CLOCK_SLEW_LIMIT_NS) ns"
  exit 1
}
