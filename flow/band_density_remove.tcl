# BAND DENSITY REMOVED
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "band_density: $removed partial blockages removed after global placement"
