set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# clk sinks: register clock pins and memory clock pins
set sinks [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_macro]} {
        lappend sinks [get_pins -of_objects $inst -filter "direction == input && name == clk"]
    }
}
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]

# clk skew with the derates and the latest insertion
proc clock_figures {} {
    set early 1e9
    set late -1e9
    foreach pin $::sinks {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
            set early [expr {min($early, $low)}]
            set late [expr {max($late, $high)}]
        }
    }
    if {$late < $early} {
        error "recover: no clk sink found"
    }
    return [list [expr {$late - $early}] [expr {$late - $::edge}]]
}

# clock gates at LVT
# The functional clock gates are the one gate level that almost every register sits behind, so a slower
# threshold there moves nearly every sink by the same few picoseconds. They are kept at LVT only where
# the skew rises by no more than RECOVER_SKEW_RISE and the latest insertion stays within its bound, so
# that the repair stage's clock balance starts from about where it would have. The stagger gates and the
# dont_touch cells keep theirs.
set skew_rise $::env(RECOVER_SKEW_RISE)
set insertion_bound $::env(RECOVER_INSERTION_BOUND)
lassign [clock_figures] start_skew start_insertion
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG*_SL [$master getName]] && ![string match u_clock_control.* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend gates [list $inst $master]
        $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
    }
}
lassign [clock_figures] gate_skew gate_insertion
set kept [expr {$gate_skew <= $start_skew + $skew_rise && $gate_insertion <= $insertion_bound}]
if {!$kept} {
    foreach gate $gates {
        [lindex $gate 0] swapMaster [lindex $gate 1]
    }
}

set file [open $::env(RECOVER_OUTPUT).txt w]
puts $file [format "clock gates at LVT: %d SLVT gates, clk skew with the derates %.1f -> %.1f ps (rise allowed %s ps), latest insertion %.1f -> %.1f ps (bound %s ps): %s" \
    [llength $gates] $start_skew $gate_skew $skew_rise $start_insertion $gate_insertion $insertion_bound \
    [expr {$kept ? "kept" : "taken back"}]]
close $file
set file [open $::env(RECOVER_OUTPUT).swaps w]
if {$kept} {
    foreach gate $gates {
        puts $file "[[lindex $gate 0] getName] [[lindex $gate 1] getName] [[[lindex $gate 0] getMaster] getName]"
    }
}
close $file
write_db $::env(RECOVER_OUTPUT).odb
