# detailed routing of the changed nets, then the incremental session is closed
set ::eco_result [follow_edits -detailed -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}]
global_route -end_incremental
