source flow/setup.tcl
read_def $::env(HELD_DEF)

set reports $stage_dir/reports
file mkdir $reports

# the changed nets alone, on the layers that the change may use
# Every other net is a special net here, so the router keeps off its wires and never moves them.
set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(METAL_LAYERS)
global_route -congestion_report_file $reports/congestion.rpt
# Each new via to a cell pin stays inside the pin, so that the M1 mask does not change.
lassign [split $::env(METAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $reports/route_drc.rpt -verbose 1
write_def $stage_dir/routed.def
