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
# The functional clock gates sit one level below the stagger gates, above nearly every register, and an
# SLVT gate spends about twice the internal power of an LVT one. Every gate is given LVT, and a gate goes
# back to SLVT where one of its sinks then arrives later than the latest sink did before, so that the
# latest insertion does not grow and the skew does not rise. The stagger gates and the dont_touch cells
# keep their threshold.
proc late_arrivals {} {
    set arrivals {}
    foreach pin $::sinks {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
            lappend arrivals [list $pin $high]
        }
    }
    return $arrivals
}

# the functional clock gate above a clock pin, or nothing
proc gate_above {pin} {
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match u_clock_control.* [get_full_name $cell]]} {
            return ""
        } elseif {[string match ICG* $master]} {
            return [string map {\\ {}} [get_full_name $cell]]
        } elseif {[string match BUF* $master]} {
            set pin [get_pins [get_full_name $cell]/A]
        } else {
            return ""
        }
    }
}

set insertion_bound $::env(RECOVER_INSERTION_BOUND)
lassign [clock_figures] start_skew start_insertion
set latest [expr {$start_insertion + $edge}]
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG*_SL [$master getName]] && ![string match u_clock_control.* [$inst getName]] && ![$inst isDoNotTouch]} {
        dict set gates [$inst getName] $master
        $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
    }
}
set returned {}
for {set round 0} {$round < 3} {incr round} {
    set back {}
    foreach arrival [late_arrivals] {
        if {[lindex $arrival 1] > $latest} {
            set gate [gate_above [lindex $arrival 0]]
            if {$gate ne "" && [dict exists $gates $gate] && ![dict exists $returned $gate]} {
                dict set back $gate 1
            }
        }
    }
    if {![dict size $back]} {
        break
    }
    foreach gate [dict keys $back] {
        [$block findInst $gate] swapMaster [dict get $gates $gate]
        dict set returned $gate 1
    }
}
lassign [clock_figures] gate_skew gate_insertion
set kept [expr {$gate_insertion <= $insertion_bound && $gate_skew <= $start_skew + 0.5}]
if {!$kept} {
    dict for {name master} $gates {
        [$block findInst $name] swapMaster $master
    }
}

set file [open $::env(RECOVER_OUTPUT).txt w]
puts $file [format "clock gates at LVT: %d of %d SLVT gates (%d back at SLVT for a sink later than the latest), clk skew with the derates %.1f -> %.1f ps, latest insertion %.1f -> %.1f ps: %s" \
    [expr {$kept ? [dict size $gates] - [dict size $returned] : 0}] [dict size $gates] [dict size $returned] \
    $start_skew $gate_skew $start_insertion $gate_insertion [expr {$kept ? "kept" : "taken back"}]]
close $file
set file [open $::env(RECOVER_OUTPUT).swaps w]
if {$kept} {
    dict for {name master} $gates {
        set now [[[$block findInst $name] getMaster] getName]
        if {$now ne [$master getName]} {
            puts $file "$name [$master getName] $now"
        }
    }
}
close $file
write_db $::env(RECOVER_OUTPUT).odb
