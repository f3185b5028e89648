# clock balance on the routed layout
# The tree is built on estimated wires, and once routed and extracted its sinks spread wider than it
# was built for: on the first layouts of the 1.2 GHz grade the registers alone spread over 44 ps without
# derates, with one register on a leaf of its own 30 ps before the mean, and with the derates the clk
# skew came to 79 to 84 ps. Each step here takes the earliest clk sink and gives the driver of its clock
# net, or failing that a driver further up its branch, the next slower threshold voltage (SLVT, LVT, RVT),
# which keeps the cell's footprint and pins, so that no cell moves and no wire changes. A step is kept
# only where the skew over every clk sink with the derates falls, and the steps stop at the bound or
# where no driver of the earliest sink helps.
# Then the worst register-to-register setup path of func has its capture branch slowed in the same way,
# kept only where that worst slack rises, the worst slack of every func path (ports and resets too)
# does not fall, and the skew stays within the bound, or within the skew that the first step left where
# it could not reach the bound (scheduled skew). Hold is judged afterwards by the repair stage at both corners, which mends it where it misses.
# Reads INPUT_DB, SPEF, CLOCK_BALANCE (the skew bound in ps) and BALANCE_OUTPUT (a path without suffix),
# with the slow corner alone (CORNERS=slow), as the clock check measures skew.
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set bound $::env(CLOCK_BALANCE)
set output $::env(BALANCE_OUTPUT)
set report [open $output.txt w]

# clk sinks: register clock pins and memory clock pins
set pins [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_macro]} {
        lappend pins [get_pins -of_objects $inst -filter "direction == input && name == clk"]
    }
}
set sink_names {}
foreach pin $pins {
    dict set sink_names [get_full_name $pin] 1
}
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]

# skew with the derates, the earliest and the latest sink
proc skew {} {
    set earliest {}
    set latest {}
    foreach pin $::pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
            set earliest [list $pin $early]
        }
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $pin $late]
        }
    }
    if {$earliest eq ""} {
        error "clock balance: no clk sink found"
    }
    return [list [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 0] [lindex $latest 0] \
        [expr {[lindex $earliest 1] - $::edge}] [expr {[lindex $latest 1] - $::edge}]]
}

proc worst_slack {} {
    with_output_to_variable text {report_worst_slack -max -digits 3}
    if {![regexp {worst slack max ([-0-9.]+)} $text -> slack]} {
        error "clock balance: no worst slack"
    }
    return $slack
}

# the drivers of a clock pin's branch, nearest first, up to the stagger gates
proc branch {pin} {
    set drivers {}
    while 1 {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} break
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[string match u_clock_control.u_stagger_* $name]} break
        lappend drivers $name
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            set pin [get_pins $name/A]
        } elseif {[string match ICG* $master]} {
            set pin [get_pins $name/CLK]
        } else {
            break
        }
    }
    return $drivers
}

# the next slower threshold voltage of a cell's master, or nothing
proc slower {name} {
    set inst [$::block findInst $name]
    if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} [[$inst getMaster] getName] -> base vt]} {
        return ""
    }
    set next [dict get {SL L L R} $vt]
    set master [[ord::get_db] findMaster ${base}_$next]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

set first_master {}

# the memory clock buffers are dont_touch against repairs; their threshold voltage may change here
proc swap {name master} {
    if {![dict exists $::first_master $name]} {
        dict set ::first_master $name [[[$::block findInst $name] getMaster] getName]
    }
    set inst [$::block findInst $name]
    set old [$inst getMaster]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    return $old
}

lassign [skew] start_skew early_pin late_pin early late
set start_slack [worst_slack]
puts $report [format "clk skew with the derates %.1f ps (%.1f ps at %s to %.1f ps at %s), bound %s ps; func worst setup %.1f ps at SS" \
    $start_skew $early [get_full_name $early_pin] $late [get_full_name $late_pin] $bound $start_slack]

# Where several sinks are about equally early, no single step lowers the skew, so a step that leaves
# the skew as it was and makes another sink the earliest is kept as well, down to 74 ps, 6 ps inside the
# limit. Below that each such step slows many sinks for little: release 2.2 took 26 of them from 84.7 to
# 76 ps, and 774 to reach 66 ps, which cost func 23 ps of setup. Every step slows a driver, so the steps
# end.
set tie_bound 74.0
set swaps 0
set current $start_skew
while {$current > $bound} {
    set kept 0
    set tie {}
    foreach name [branch $early_pin] {
        set master [slower $name]
        if {$master eq ""} continue
        set old [swap $name $master]
        lassign [skew] trial trial_early trial_late
        if {$trial < $current - 0.2} {
            puts $report [format "  skew %.1f -> %.1f ps: %s %s -> %s (earliest %s)" $current $trial $name [$old getName] \
                [$master getName] [get_full_name $early_pin]]
            set current $trial
            set early_pin $trial_early
            incr swaps
            set kept 1
            break
        }
        if {$tie eq "" && $current > $tie_bound && $trial <= $current + 0.05 && [get_full_name $trial_early] ne [get_full_name $early_pin]} {
            set tie [list $name $master $old $trial $trial_early]
        }
        swap $name $old
    }
    if {!$kept && $tie ne ""} {
        lassign $tie name master old trial trial_early
        swap $name $master
        puts $report [format "  skew %.1f -> %.1f ps: %s %s -> %s (earliest %s, now %s)" $current $trial $name [$old getName] \
            [$master getName] [get_full_name $early_pin] [get_full_name $trial_early]]
        set current $trial
        set early_pin $trial_early
        incr swaps
        set kept 1
    }
    if {!$kept} {
        puts $report "  no slower driver on the branch of [get_full_name $early_pin] lowers the skew or moves it behind another sink"
        break
    }
}

# scheduled skew on the worst register-to-register setup path
# The worst of the first 200 paths of func at SS that a clk register launches and a register or memory
# captures; paths from ports and reset recovery are left out.
proc register_worst {} {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set cell [get_full_name [get_cells -of_objects $end]]
        set capture [get_pins -quiet $cell/CLK]
        if {$capture eq ""} {
            set capture [get_pins -quiet $cell/clk]
        }
        set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        if {$capture ne "" && $launch ne "" && [dict exists $::sink_names [get_full_name $launch]]} {
            return [list [get_property $path slack] $launch $end $capture]
        }
    }
    error "clock balance: no register-to-register path among the first 200"
}
lassign [register_worst] slack
set first_slack $slack
set design_worst [worst_slack]
set skew_limit [expr {max($bound, [lindex [skew] 0])}]
for {set round 0} {$round < 20} {incr round} {
    lassign [register_worst] slack start end capture
    set launch_time [get_property $start arrival_max_rise]
    set capture_time [get_property $capture arrival_max_rise]
    set kept 0
    foreach name [branch $capture] {
        set master [slower $name]
        if {$master eq ""} continue
        set old [swap $name $master]
        set trial [lindex [register_worst] 0]
        set trial_worst [worst_slack]
        lassign [skew] trial_skew
        if {$trial > $slack + 0.2 && $trial_skew <= $skew_limit && $trial_worst >= $design_worst} {
            puts $report [format "  worst register path %.1f -> %.1f ps: %s %s -> %s (capture of %s at %.1f ps, launch %.1f ps; skew %.1f ps)" \
                $slack $trial $name [$old getName] [$master getName] [get_full_name $end] $capture_time $launch_time $trial_skew]
            set design_worst $trial_worst
            incr swaps
            set kept 1
            break
        }
        swap $name $old
    }
    if {!$kept} {
        puts $report [format "  worst register path %s to %s (%.1f ps, capture clock %.1f ps, launch %.1f ps): no slower driver on the capture branch raises it within %.1f ps of skew" \
            [get_full_name $start] [get_full_name $end] $slack $capture_time $launch_time $skew_limit]
        break
    }
}
lassign [register_worst] slack
puts $report [format "worst register-to-register path of func at SS %.1f -> %.1f ps" $first_slack $slack]

lassign [skew] end_skew early_pin late_pin early late
puts $report [format "after %d swaps: clk skew with the derates %.1f ps (%.1f ps at %s to %.1f ps at %s); func worst setup %.1f ps at SS" \
    $swaps $end_skew $early [get_full_name $early_pin] $late [get_full_name $late_pin] [worst_slack]]
close $report
puts [read [open $output.txt]]

# cells whose threshold changed, one line each with the old and new master
set file [open $output.swaps w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $first_master $name] && [dict get $first_master $name] ne [[$inst getMaster] getName]} {
        puts $file "$name [dict get $first_master $name] [[$inst getMaster] getName]"
    }
}
close $file

write_db $output.odb
write_def $output.def
