# setup and hold on extracted wires, rerouted round by round, with the delay cells free for hold
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_routed_timing -setup_margin 0 -hold_margin 5 -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
