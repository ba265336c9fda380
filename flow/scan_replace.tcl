source [file dirname [info script]]/nprach_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each flop becomes its mux-scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp and so
# on) under the same name. Until the chains are stitched after placement, each scan input takes the
# flop's own output.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
  }
  if {$twin eq "NULL"} {
    utl::error FLW 905 "scan_replace: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_unscanned
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $connections Q]
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_replace: $swapped flops replaced by scan flops"
