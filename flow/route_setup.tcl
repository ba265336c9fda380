# ROUTING RESOURCES
# The platform's 0.2 on met1 and met2, where pin access lives, and 0.1 on met3
# and met4, which carry the band's long east-west and the channels' north-south
# wires. The placer never reads these values.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# Clock nets may use met2 too: at the foot of the 40 um channel met4 is full,
# and on met3 and met4 alone a 60 um hop of one tap net there detoured through
# the neighbouring channels (0.34 pF, 0.91 ns of slew at ss, run tree-3).
set_routing_layers -signal met1-met4 -clock met2-met4

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(NPRACH_FLOW_SDC)
set_propagated_clock [all_clocks]
