source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# clk sinks
# Every register clock pin and memory clock pin that clk reaches, through the stagger clocks in shift.
# Latency is the arrival less the edge of the clock at the port, early and late with the derates.
set edges {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[regexp {^clk(_group[0-9]+)?$} $name]} {
        dict set edges $name [sta::time_sta_ui [lindex [$clock waveform] 0]]
    }
}
set pins [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_macro]} {
        lappend pins [get_pins -of_objects $inst -filter "direction == input && name == clk"]
    }
}
set sinks {}
foreach pin $pins {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach {match clock early late} [regexp -all -inline {\((clk\S*) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {[dict exists $edges $clock]} {
            set edge [dict get $edges $clock]
            lappend sinks [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]]
        }
    }
}
if {![llength $sinks]} {
    error "clock report: no clk sink found"
}

set earliest [lindex [lsort -real -index 1 $sinks] 0]
set latest [lindex [lsort -real -index 2 $sinks] end]
set middles [lsort -real [lmap sink $sinks {expr {([lindex $sink 1] + [lindex $sink 2]) / 2}}]]
set memories [llength [lsearch -all -glob [lmap sink $sinks {lindex $sink 0}] */clk]]
set report [open $::env(REPORT) w]
puts $report [format "%s: %d clk sinks (%d memory clock pins), insertion %.1f to %.1f ps, skew %.1f ps" \
    $::env(MODE) [llength $sinks] $memories [lindex $earliest 1] [lindex $latest 2] [expr {[lindex $latest 2] - [lindex $earliest 1]}]]
puts $report [format "  without derates: %.1f to %.1f ps, spread %.1f ps" \
    [lindex $middles 0] [lindex $middles end] [expr {[lindex $middles end] - [lindex $middles 0]}]]
puts $report "  earliest [lindex $earliest 0], latest [lindex $latest 0]"
foreach kind {registers memories} {
    set part {}
    foreach sink $sinks {
        if {[string match [expr {$kind eq "memories" ? "*/clk" : "*/CLK"}] [lindex $sink 0]]} {
            lappend part $sink
        }
    }
    if {[llength $part]} {
        set middles [lsort -real [lmap sink $part {expr {([lindex $sink 1] + [lindex $sink 2]) / 2}}]]
        puts $report [format "  %s without derates: %.1f to %.1f ps, mean %.1f ps" $kind [lindex $middles 0] [lindex $middles end] \
            [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
    }
}
close $report
puts [read [open $::env(REPORT)]]
