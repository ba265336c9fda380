# ANTENNAS
# The ratio margin leaves room for the wires that detailed routing adds.
if {$::env(NPRACH_ANTENNA_ROUNDS) > 0} {
  repair_antennas -iterations $::env(NPRACH_ANTENNA_ROUNDS) -ratio_margin 30
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
