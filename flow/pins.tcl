source [file dirname [info script]]/nprach_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# ORFS sources this file inside a procedure, so the procedures below read the
# die edges from the global namespace.
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
foreach side_layer $::env(NPRACH_PIN_LAYERS) {
  lassign [split $side_layer :] side layer
  set pin_layer($side) $layer
}

# Ports in bus order: scalar names, then each bus bit by bit
proc port_list {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Centre a group of pins on one edge at the given track pitch
proc place_group {names side layer center pitch} {
  global die_x0 die_y0 die_x1 die_y1
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $side {
      west  { set location [list $die_x0 $along]; set size {1.0 0.30} }
      east  { set location [list $die_x1 $along]; set size {1.0 0.30} }
      north { set location [list $along $die_y1]; set size {0.28 1.0} }
      south { set location [list $along $die_y0]; set size {0.28 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Round to a routing track of the layer
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# STREAMS
# West and east pins stay at the base outline's mid-height, so the revised
# outline keeps them where they were.
set middle [on_track [expr {$::die_y0 + $::nprach_base_die_height / 2.0}] 0.34 0.68]
place_group [port_list s_axis_*] west $pin_layer(west) $middle 2.72
place_group [port_list m_axis_*] east $pin_layer(east) $middle 2.72

# AHB-LITE AND INTERRUPT
set middle [on_track [expr {($::die_x0 + $::die_x1) / 2.0}] 0.23 0.46]
place_group [concat [port_list ahb_*] irq] north $pin_layer(north) $middle 1.84

# CLOCKS, RESETS AND SCAN
# Clocks and resets enter at the channel between u_acc_mem_q0 and u_acc_mem_i1,
# test and scan pins at the two channels beside it.
set master [[lindex [nprach_macros] 0] getMaster]
set macro_width [expr {[$master getHeight] / double($dbu)}]
set slots [nprach_macro_slots $core_x0 $macro_width]
proc channel_middle {slots west east macro_width} {
  set west_edge [expr {[dict get $slots $west] + $macro_width}]
  return [on_track [expr {($west_edge + [dict get $slots $east]) / 2.0}] 0.23 0.46]
}
place_group {clk hclk rst_n hresetn} south $pin_layer(south) \
  [channel_middle $slots u_acc_mem_q0 u_acc_mem_i1 $macro_width] 2.76
place_group {test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]} south $pin_layer(south) \
  [channel_middle $slots u_acc_mem_i0 u_acc_mem_q0 $macro_width] 2.76
place_group {scan_in[2] scan_out[2] scan_in[3] scan_out[3]} south $pin_layer(south) \
  [channel_middle $slots u_acc_mem_i1 u_acc_mem_q1 $macro_width] 2.76

set unplaced 0
foreach term [$block getBTerms] {
  set bpins [$term getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    puts "pins: [$term getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 902 "pins: $unplaced ports left unplaced"
}
