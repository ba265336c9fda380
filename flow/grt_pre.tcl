source $::env(NPRACH_ROOT)/flow/conb_padding.tcl

# ROUTING RESOURCES
# Lower adjustments on the upper layers leave room for the band's east-west
# wires on met3. The placer never reads these values.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(NPRACH_FLOW_SDC)
set_propagated_clock [all_clocks]
