# ROUTING RESOURCES
# Capacity that global route leaves unused on met1 to met4
# (NPRACH_LAYER_ADJUSTMENT). The placer never reads these values.
foreach layer {met1 met2 met3 met4} adjustment $::env(NPRACH_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets may use met2 too: at the foot of the 40 um channel met4 is full,
# and on met3 and met4 alone a 60 um hop of one tap net there detoured through
# the neighbouring channels (0.34 pF, 0.91 ns of slew at ss, run tree-3).
set_routing_layers -signal met1-met4 -clock met2-met4

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(NPRACH_FLOW_SDC)
set_propagated_clock [all_clocks]
