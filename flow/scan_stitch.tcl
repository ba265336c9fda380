set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains $::env(NPRACH_SCAN_CHAINS)

# KEPT CHAINS
# The revised outline places the base's scan-inserted netlist, so its chains
# are kept as they are.
if {[info exists ::env(NPRACH_SCAN_STITCH)] && !$::env(NPRACH_SCAN_STITCH)} {
  set open 0
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    if {[$scan_data getNet] eq [[$inst findITerm Q] getNet]} { incr open }
  }
  if {$open} {
    utl::error FLW 911 "scan_stitch: $open scan flops of the kept netlist are on no chain"
  }
  puts "scan_stitch: chains kept from the netlist"
  return
}

# SCAN FLOPS BY DOMAIN
set hclk_names {}
foreach cell [all_registers -clock hclk -edge_triggered] {
  lappend hclk_names [[sta::sta_to_db_inst $cell] getName]
}
set hclk_names [lsort $hclk_names]
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set domain [expr {[lsearch -sorted $hclk_names [$inst getName]] >= 0 ? "hclk" : "clk"}]
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from the other domain, from a port or from a
# tie cell is the first stage of a synchronizer, and no chain may end on it.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[llength [$net getBTerms]]} { return port }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
set first_stage {}
foreach domain {clk hclk} {
  set other_domain [expr {$domain eq "clk" ? "hclk" : "clk"}]
  set others {}
  foreach flop $flops($other_domain) { lappend others [[lindex $flop 0] getName] }
  set others [lsort $others]
  foreach flop $flops($domain) {
    set inst [lindex $flop 0]
    set driver [driver_of [$inst findITerm D]]
    if {$driver eq "port" || ($driver ne "" && ([lsearch -sorted $others [$driver getName]] >= 0
        || [string match *conb* [[$driver getMaster] getName]]))} {
      lappend first_stage [$inst getName]
    }
  }
}
set first_stage [lsort $first_stage]

# CHAIN SLICES
# Each chain takes one quarter of the strip, west to east. The hclk flops go
# at the end of the chain whose quarter holds them, behind a lockup latch, and
# that chain takes fewer clk flops to keep the lengths equal.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set hclk_center 0.0
foreach flop $flops(hclk) { set hclk_center [expr {$hclk_center + [lindex $flop 1]}] }
set hclk_chain 0
if {[llength $flops(hclk)]} {
  set hclk_center [expr {$hclk_center / [llength $flops(hclk)]}]
  set hclk_chain [expr {min($chains - 1, int(($hclk_center - $core_x0) / ($core_width / $chains)))}]
}
set total [expr {[llength $flops(clk)] + [llength $flops(hclk)]}]
set sorted [lsort -real -index 1 $flops(clk)]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
  if {$chain == $hclk_chain} {
    set length [expr {$length - [llength $flops(hclk)]}]
  }
  set members($chain) [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
}
if {$start != [llength $sorted]} {
  utl::error FLW 909 "scan_stitch: [expr {[llength $sorted] - $start}] clk flops left over"
}

# Snake through 50 um columns, alternately up and down
proc snake {members} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {int($x / 50.0)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $member]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Move the last flop that is no first stage to the end
proc safe_end {order first_stage} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {[lsearch -sorted $first_stage [[lindex $order $i 0] getName]] < 0} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  utl::error FLW 910 "scan_stitch: a chain holds only synchronizer first stages"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# STITCH
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [snake $members($chain)]
  set hclk_order {}
  if {$chain == $hclk_chain && [llength $flops(hclk)]} {
    set hclk_order [safe_end [snake $flops(hclk)] $first_stage]
  } else {
    set order [safe_end $order $first_stage]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
  }

  if {[llength $hclk_order]} {
    # Lockup latch: open while clk is low, so the hclk flop behind it samples
    # the last clk flop's bit of the previous cycle whatever the skew between trees.
    set last [lindex $order end 0]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    set location [$last getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    foreach flop $hclk_order {
      set inst [lindex $flop 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
    }
  }

  # The RTL ties scan_out low; the tie goes once nothing else uses it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net && [[$iterm getNet] getSigType] eq "SIGNAL"} { set used 1 }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "scan_stitch: chain %d has %d flops%s" $chain [expr {[llength $order] + [llength $hclk_order]}] \
    [expr {[llength $hclk_order] ? ", [llength $hclk_order] of them on hclk behind scan_lockup_$chain" : ""}]]
}
global_connect

# SCAN-INSERTED NETLIST
# The revised outline starts from this netlist, without taps.
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(RESULTS_DIR)/3_3_scan.v
