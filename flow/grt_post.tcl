# ANTENNAS
# The ratio margin leaves room for the wires that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
