# where the time of each failing path goes, then setup, hold and limits on extracted wires, rerouted
# round by round, with the delay cells free for hold alone
report_failing_paths -format tsv -slack_max $setup_margin -file $reports/eco_failing_paths_$repair_mode.tsv
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-skip_size_down -hold_missed_only} \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
