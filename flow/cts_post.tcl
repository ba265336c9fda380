source $::env(NPRACH_ROOT)/flow/nprach_util.tcl
source $::env(NPRACH_ROOT)/flow/conb_padding.tcl
set block [ord::get_db_block]

# TREE LEAVES
proc is_tree_buffer {inst} {
  return [regexp {__(clk)?(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Nets below the root that drive at least one register, with their driver.
# Clock gates start trees of their own and are no leaves here.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[is_tree_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $driver ne "NULL"} { lappend leaves [list $net $driver] }
  }
  return $leaves
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getMTerm] ne "NULL"} {
    set pin_box [$iterm getBBox]
    return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# OWN TREE
# The stock builder must have left the project's tree as it was. The trunk's
# inverters were held by dont_touch until here.
if {$::env(NPRACH_CLOCK_TREE)} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      utl::error FLW 933 "cts_post: the tree builder added [$inst getName] to the project's tree"
    }
    if {[regexp {^h?clk_} [$inst getName]] && [$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }
}

# CLOCK ENTRY
# The port's driver alone gave 2 ns of slew on the 1.5 to 2 mm from the clock
# pins to the tree's roots, so each clock gets a buffer at its pin.
set dbu [$block getDbUnitsPerMicron]
foreach clock {clk hclk} {
  if {[$block findInst ${clock}_entry] ne "NULL"} continue
  set term [$block findBTerm $clock]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 12}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $clock -location [list $x $y] -buffer_name ${clock}_entry
}

# SRAM CLOCK PINS ON THE REGISTER TREE
foreach entry $::nprach_sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  lassign [iterm_center $iterm] x y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign $leaf net driver
    lassign [iterm_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 921 "cts_post: no register leaf below $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] [expr {$best_distance / double($dbu)}]]
}

# NON-DEFAULT RULES
# Global routing stopped on a clock net with a heap underflow (GRT-0183) while
# repair ran with the tree's non-default rules, so the clock nets route by the
# default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(NPRACH_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE AFTER LEGALIZATION
# Legalization moved the tree's cells by up to 70 um on the test netlist, so
# the groups are measured and padded once more.
if {$::env(NPRACH_CLOCK_TREE)} {
  clock_tree::balance 1 $::env(NPRACH_CLOCK_PAD_NS)
}

# REPAIR
# The tree and its buffers leave slew and capacitance misses, which timing
# repair alone does not mend.
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(NPRACH_ROOT)/flow/conb_padding.tcl
source $::env(NPRACH_ROOT)/flow/channel_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
