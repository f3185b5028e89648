set ::clock_tree_built 1
source flow/setup.tcl
read_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set top $::env(DESIGN_TOP)
set reports $stage_dir/reports
file mkdir $reports

# final database, layout and netlist
# The DEF and the database are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage_dir/$top.v

# router check
detailed_route -check_only -output_drc $reports/drc.rpt

# parasitics
# The kit has one set of extraction rules, which serves the slow and the fast corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$top.spef

# cells and area
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set report [open $reports/cells.txt w]
puts $report [format "%d cells, %.0f um2, without fill, taps and memories" $cells $area]
close $report
