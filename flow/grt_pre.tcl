source $::env(NPRACH_ROOT)/flow/conb_padding.tcl

source $::env(NPRACH_ROOT)/flow/route_setup.tcl

# OVERFLOW
# The flow's incremental rounds after the first route take no arguments from
# GLOBAL_ROUTE_ARGS, so they would stop on the overflow that the first route
# allowed. They get -allow_congestion too.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info procs ::nprach_global_route] eq ""} {
  rename ::global_route ::nprach_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
      lappend args -allow_congestion
    }
    # FastRoute can stop in its congestion iterations with an edge usage of
    # 65535 (GRT-0229, seen at the sixth of 30 on trial pE4). The route is then
    # made again with as many iterations as had completed.
    set rounds [lsearch -exact $args -congestion_iterations]
    if {[catch {uplevel 1 [list ::nprach_global_route {*}$args]} message] } {
      if {$rounds < 0 || ![string match *GRT-0229* $message]} {
        error $message
      }
      lset args [expr {$rounds + 1}] 5
      puts "grt_pre: global route stopped with GRT-0229, routing again with 5 congestion iterations"
      uplevel 1 [list ::nprach_global_route {*}$args]
    }
  }
}

# TIMING REPAIR BOUND
# repair_timing after global route stops after NPRACH_REPAIR_ITERATIONS
# iterations (empty: no bound). On route-9 it reached -3.247 ns by iteration
# 390 and then alternated between the same moves on one endpoint until it was
# stopped at iteration 1,310. A bound on passes does not end that, since it
# counts the passes at each endpoint.
if {$::env(NPRACH_REPAIR_ITERATIONS) ne "" && [info procs ::nprach_repair_timing] eq ""} {
  rename ::repair_timing ::nprach_repair_timing
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -max_iterations] < 0 && [lsearch -exact $args -recover_power] < 0} {
      lappend args -max_iterations $::env(NPRACH_REPAIR_ITERATIONS)
      puts "grt_pre: repair_timing bounded to $::env(NPRACH_REPAIR_ITERATIONS) iterations"
    }
    uplevel 1 [list ::nprach_repair_timing {*}$args]
  }
}
