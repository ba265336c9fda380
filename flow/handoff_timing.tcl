# Usage: openroad -exit handoff_timing.tcl, with ODB, SDC, MODE, CORNER, LIBS, SPEF and OUT set.
# One corner a session, so that each view gets its own corner's delays.
read_db $::env(ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1

# CONSTRAINTS AS READ
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc -no_timestamp $::env(OUT)/nprach_$::env(MODE)_$::env(CORNER).sdc

# TIMING VIEW
if {$::env(MODE) eq "func"} {
  set ::nprach_timing_view 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  # The model carries the tree's insertion delay, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name nprach_$::env(CORNER) -cell_name nprach $::env(OUT)/nprach_$::env(CORNER).lib
}
