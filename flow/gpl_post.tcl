# UNIT FENCES
# Before the interface registers are released, so that they stay at their pins.
source $::env(NPRACH_ROOT)/flow/unit_fences.tcl
source $::env(NPRACH_ROOT)/flow/band_density_remove.tcl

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

source $::env(NPRACH_ROOT)/flow/scan_stitch.tcl
