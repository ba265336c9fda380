# SRAM INTERFACE REGISTERS
# They are held at their pins through global placement only, so that
# legalization and repair may still move them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "gpl_post: $released SRAM interface registers released"

# UNIT FENCES
# They guide global placement only (flow/unit_fences.tcl).
set removed 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string match fence_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr removed
  }
}
if {$removed > 0} {
  puts "gpl_post: $removed unit fences removed"
}

source $::env(NPRACH_ROOT)/flow/scan_stitch.tcl
