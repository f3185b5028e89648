source flow/setup.tcl
read_def $::env(METAL_DEF)
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl

set block [ord::get_db_block]
set reports $stage_dir/reports

# the design's own routing layers, which the DEF does not carry
set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $reports

# spares that the change leaves unused, and their tie nets, stay out of later repair
set used {}
set file [open $::env(CHANGE_MAP)]
foreach line [split [read $file] \n] {
    if {[string match spare_g* $line]} {
        dict set used [lindex [split $line \t] 0] 1
    }
}
close $file
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![dict exists $used [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# checks of the spliced layout
check_placement
detailed_route -check_only -output_drc $reports/metal_drc.rpt
set file [open $reports/metal_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set report [open $reports/metal.txt w]
puts $report "router violations: $violations"
close $report

write_db $stage_dir/metal.odb
if {$violations} {
    error "metal: $violations router violations, see $reports/metal_drc.rpt"
}
