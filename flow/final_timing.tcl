set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)
source $::platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# slack at one mode and corner, on extracted wires
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report.setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable setup_total {report_tns -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
with_output_to_variable hold_total {report_tns -min -digits 1}
set file [open $report w]
puts $file [format "%-8s %-5s setup %8s tns %9s  hold %8s tns %9s" $::env(MODE) $::env(CORNERS) \
    [lindex $setup end] [lindex $setup_total end] [lindex $hold end] [lindex $hold_total end]]
close $file
puts [read [open $report]]
