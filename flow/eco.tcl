# Repair after detailed routing, on the routed database and its extracted
# parasitics, before the filler cells. It writes 5_2_eco.odb.
source $::env(NPRACH_ROOT)/flow/route_setup.tcl
set block [ord::get_db_block]

# The fill step applies no dont-use list, and repair then takes cells such as
# probe_p_8, whose pins lie above met4 (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

# WIRES KEPT
# Extraction rewrites every routed net's wires as ordered paths, which
# detailed routing then reads as non-orthogonal wires (DRT-1010, trial eco-1).
# Each net's wires are kept as its global wire before extraction and put back
# on the nets that keep their wires.
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  incr kept
}
puts "eco: wires of $kept nets kept"

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
# Nets that repair changes get placement estimates. Without them it sized
# its buffers for no wire at all: route-10e's ECO put a clkbuf_1 on a net of
# 0.38 pF (6.9 ns of slew) and ended at -9.28 ns from -3.24 ns.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_2_eco_before_checks.rpt

# CELLS BEFORE
# Master, location and the net on each pin, so that pin swaps count too
proc eco_cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [eco_cell_state $inst]
}

# REPAIR
# The incremental route sees the band full with the nets that keep their wires,
# and with the stock adjustments it sent rerouted nets round the die: in
# route-12, net13245 ran 6 mm between pins 556 um apart (0.16 pF before the
# stage, 1.02 pF after). The rerouted nets may use the capacity that the first
# route held back (NPRACH_ECO_LAYER_ADJUSTMENT).
foreach layer {met1 met2 met3 met4} adjustment $::env(NPRACH_ECO_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Setup repair is left to the global route stage. With placement estimates
# it stops at once on the global router's routes of the routed nets
# (GRT-0703, trials eco-1 and eco-2, also without its buffering moves).
repair_timing -hold -hold_margin $::env(NPRACH_ECO_HOLD_MARGIN) -max_iterations $::env(NPRACH_ECO_ITERATIONS)
# Cells that repair left alone are locked, so that legalization moves only
# new and resized cells and their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]} continue
  if {$before($name) eq [eco_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
# A net keeps its wires unless one of its cells is new, removed, resized or
# moved, or has its pins swapped.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_cell_state $inst]
  if {[info exists before($name)] && $before($name) eq $now} {
    unset before($name)
    continue
  }
  set names [lindex $now 3]
  if {[info exists before($name)]} {
    lappend names {*}[lindex $before($name) 3]
    unset before($name)
  }
  foreach net_name $names {
    if {$net_name ne ""} { dict set changed $net_name 1 }
  }
}
foreach name [array names before] {
  foreach net_name [lindex $before($name) 3] {
    if {$net_name ne ""} { dict set changed $net_name 1 }
  }
}
# Detailed routing computes no access points for SRAM pins whose nets keep
# their wires, and stops with DRT-1231 when it rips such a net up (trial
# route-10e, at dout0[20] of u_acc_mem_i0 and u_acc_mem_i1). Every net on an
# SRAM signal pin is routed again.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
set cleared 0
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: [dict size $changed] nets touched by repair or on SRAM pins, wires cleared on $cleared"
# The incremental route is allowed to overflow as the flow's first route is,
# so that detailed routing and the sign-off still run.
global_route -end_incremental -allow_congestion
set restored 0
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net 0]
    $wire append $copy
    incr restored
  }
  odb::dbWire_destroy $copy
}
puts "eco: wires of $restored nets put back"

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter $::env(NPRACH_ECO_ROUTE_ITERATIONS) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
