set ::clock_tree_built 1
source flow/setup.tcl
read_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# global route
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/timing_global_route.txt
report_tns -max -digits 1 >> $reports/timing_global_route.txt
report_worst_slack -min -digits 1 >> $reports/timing_global_route.txt
report_tns -min -digits 1 >> $reports/timing_global_route.txt

# repair on global routes
# Extraction has read up to 5 ps less hold at the fast corner than global routes, and the slow corner
# setup has moved by as much, so both keep 10 ps. ROUTE_HOLD_MARGIN lowers the hold margin where hold
# padding would crowd the rows, and the repair stage then pads on extracted wires what still misses.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 10}]
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
report_worst_slack -max -digits 1 > $reports/timing_repaired.txt
report_tns -max -digits 1 >> $reports/timing_repaired.txt
report_worst_slack -min -digits 1 >> $reports/timing_repaired.txt
report_tns -min -digits 1 >> $reports/timing_repaired.txt
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# detailed route
# Signals stay on M2 to M7, with M1 inside the cells.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

# repair on extracted wires, where the router has a step for it
run_hook routed_repair
report_worst_slack -max -digits 1 > $reports/timing_routed.txt
report_tns -max -digits 1 >> $reports/timing_routed.txt
report_worst_slack -min -digits 1 >> $reports/timing_routed.txt
report_tns -min -digits 1 >> $reports/timing_routed.txt

# antennas
# The kit's LEF has no antenna rules, so this finds nothing unless rules are added.
check_antennas -report_file $reports/antenna.txt

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
