set ::clock_tree_built 1
source flow/setup.tcl

set reports $stage_dir/reports
file mkdir $reports
set modes {func bist capture shift}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# cells with their masters and each net's wiring, fill aside
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} {
            dict set cells [$inst getName] $master
        }
    }
    set wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list $cells $wires]
}

# repair in one mode
# This part runs in a session of its own, started further down for each mode that misses. The mode's
# constraints are read after the parasitics, so that port budgets count from the routed clock arrivals.
if {[info exists ::env(ECO_REPAIR_MODE)]} {
    set repair_mode $::env(ECO_REPAIR_MODE)
    set output $::env(ECO_OUTPUT)
    read_db $::env(INPUT_DB)
    set block [ord::get_db_block]
    source $platform/setRC.tcl
    read_spef $::env(SPEF)
    read_sdc constraints/$repair_mode.sdc
    set_propagated_clock [all_clocks]

    remove_fillers
    run_hook eco_repair

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    detailed_route -check_only -output_drc $output.drc.rpt

    # The database and DEF are written ahead of extraction, which drops the router's patches.
    write_db $output.odb
    write_def $output.def
    set file [open $output.layout w]
    puts $file [layout_state]
    close $file
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output.spef
    exit
}

read_design
set block [ord::get_db_block]

# another session of this tool, with settings in its environment
proc session {script log settings} {
    set saved {}
    foreach {name value} $settings {
        lappend saved $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
        set ::env($name) $value
    }
    set failed [catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit $script >& $log}]
    foreach {name value} $saved {
        set ::env($name) $value
    }
    if {$failed} {
        error "eco: $script failed, see $log"
    }
}

# slack and limits of every mode and corner
# Each mode and corner is timed in a session of its own, as sign-off does. Modes added to a session
# with scenes of their own timed the shift group clocks far off (over 200 ps of hold), and only the
# first mode read can replace the flow's.
proc check {db spef label} {
    set figures {}
    foreach mode [concat flow $::modes] {
        foreach corner {slow fast} {
            set report $::reports/${label}_${mode}_$corner.txt
            session flow/final_timing.tcl $::stage_dir/${label}_${mode}_$corner.log [list INPUT_DB $db SPEF $spef \
                MODE $mode MODE_SDC [expr {$mode eq "flow" ? $::env(SDC_FILE) : "constraints/$mode.sdc"}] CORNERS $corner REPORT $report]
            set file [open $report]
            set line [read $file]
            close $file
            if {![regexp {setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)\s+tns\s+(\S+)} $line -> setup setup_total hold hold_total]} {
                error "eco: no slack in $report"
            }
            set counts {slew 0 capacitance 0 fanout 0}
            set kind ""
            set file [open $report.electrical]
            foreach line [split [read $file] \n] {
                if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
                    continue
                }
                if {$kind ne "" && [string match *(VIOLATED)* $line]} {
                    dict incr counts $kind
                }
            }
            close $file
            dict set figures $mode $corner [dict merge [dict create setup $setup setup_total $setup_total hold $hold \
                hold_total $hold_total] $counts]
        }
    }
    return $figures
}

# clk insertion and skew over every sink in func and shift, at the slow corner
proc check_clocks {db spef label} {
    set lines {}
    foreach mode {func shift} {
        set report $::reports/${label}_clock_$mode.txt
        session flow/clock_report.tcl $::stage_dir/${label}_clock_$mode.log [list INPUT_DB $db SPEF $spef MODE $mode \
            MODE_SDC constraints/$mode.sdc CORNERS slow REPORT $report]
        set file [open $report]
        lappend lines [lindex [split [read $file] \n] 0]
        close $file
    }
    return $lines
}

# misses in the sign-off modes, as {mode corner kind}
# The flow mode, from the flow's own constraints, is shown but not judged. At 1.06 GHz it also times the
# register port inputs on clk into the reg_clk registers, which no sign-off mode does, and misses there
# after routing.
proc misses {figures} {
    set found {}
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene [dict get $figures $mode $corner]
            if {[dict get $scene setup] < $::setup_margin} {
                lappend found [list $mode $corner setup]
            }
            if {[dict get $scene hold] < $::hold_margin} {
                lappend found [list $mode $corner hold]
            }
            foreach kind {slew capacitance fanout} {
                if {[dict get $scene $kind] > 0} {
                    lappend found [list $mode $corner $kind]
                }
            }
        }
    }
    return $found
}

# a line for each mode and corner, then the clock lines
proc figure_table {figures clocks} {
    set lines [list [format "%-8s %-6s %8s %10s %8s %10s %6s %6s %6s" mode corner setup "setup tns" hold "hold tns" slew cap fanout]]
    dict for {mode corners} $figures {
        dict for {corner scene} $corners {
            lappend lines [format "%-8s %-6s %8s %10s %8s %10s %6d %6d %6d" $mode $corner {*}[lmap key \
                {setup setup_total hold hold_total slew capacitance fanout} {dict get $scene $key}]]
        }
    }
    return [join [concat $lines $clocks] \n]
}

# layout as routed
# The DEF is written ahead of extraction, which drops the router's patches.
write_def $stage_dir/eco.def
lassign [layout_state] cells_before wires_before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef

# clock balance
# Where CLOCK_BALANCE is set (the 1.2 GHz grade), flow/clock_balance.tcl first slows the drivers of the
# earliest clk sinks by threshold voltage until the skew with the derates is within that bound, with no
# cell moved and no wire changed, so the routed parasitics still hold; the repair starts from its result.
set start $::env(INPUT_DB)
if {[info exists ::env(CLOCK_BALANCE)]} {
    session flow/clock_balance.tcl $stage_dir/balance.log [list INPUT_DB $start SPEF $stage_dir/routed.spef CORNERS slow \
        CLOCK_BALANCE $::env(CLOCK_BALANCE) BALANCE_OUTPUT $stage_dir/balance]
    set start $stage_dir/balance.odb
    file copy -force $stage_dir/balance.def $stage_dir/eco.def
}

set before [check $start $stage_dir/routed.spef before]
set found [misses $before]
set report [open $reports/eco.txt w]
puts $report [format "margins: setup %s ps, hold %s ps, in %s at both corners (flow is shown, not judged)" \
    $setup_margin $hold_margin [join $modes {, }]]
if {$start ne $::env(INPUT_DB)} {
    set file [open $stage_dir/balance.txt]
    puts $report "\nclock balance (balance.txt)\n[string trimright [read $file]]"
    close $file
}
puts $report "\nbefore (route[expr {$start ne $::env(INPUT_DB) ? ", clock balance" : ""}])"
puts $report [figure_table $before [check_clocks $start $stage_dir/routed.spef before]]

if {![llength $found] && ![info exists ::env(CLOCK_BALANCE)]} {
    puts $report "\nnothing to fix: every sign-off mode meets setup and hold within the margins at both corners, with no slew, capacitance or fanout violation"
    close $report
    file copy -force $start $stage_dir/eco.odb
    puts "eco: nothing to fix"
    exit
}

# repair, one mode a session
# Each session leaves a filled and checked database, with its parasitics, for the next. Hold is mended
# only where it misses, with delay cells and larger cells, never smaller ones, so that a mode does not
# spend the setup slack of another. Where CLOCK_BALANCE is set, the balance runs once more on the
# repaired layout, because the repair's routing moves clock wires too (in run 13 a rerouted leaf net made
# another sink the latest, 4.2 ps later), and the modes that miss after it are repaired once more.
set input $start
set input_def $stage_dir/eco.def
set spef $stage_dir/routed.spef
set violations {}
set last_layout ""
set swaps {}
if {$start ne $::env(INPUT_DB)} {
    lappend swaps $stage_dir/balance.swaps
}
for {set round 0} {1} {incr round} {
    if {[llength $found]} {
        puts $report [expr {$round ? "\nmisses after the second clock balance" : "\nmisses"}]
        foreach miss $found {
            puts $report "  [join $miss { }]"
        }
    }
    foreach mode $modes {
        if {[lsearch -index 0 $found $mode] < 0} {
            continue
        }
        set output $stage_dir/repair_$mode[expr {$round ? "_again" : ""}]
        session flow/eco.tcl $output.log [list ECO_REPAIR_MODE $mode ECO_OUTPUT $output INPUT_DB $input SPEF $spef]
        set file [open $output.drc.rpt]
        lappend violations $mode[expr {$round ? " (again)" : ""}] [regexp -all -line {^violation type} [read $file]]
        close $file
        if {[string match $stage_dir/repair_* $input]} {
            file delete [file rootname $input].odb [file rootname $input].def [file rootname $input].layout $spef
        }
        set input $output.odb
        set input_def $output.def
        set spef $output.spef
        set last_layout $output.layout
        set swaps {}
    }
    if {![info exists ::env(CLOCK_BALANCE)] || $round} {
        break
    }
    session flow/clock_balance.tcl $stage_dir/balance_repaired.log [list INPUT_DB $input SPEF $spef CORNERS slow \
        CLOCK_BALANCE $::env(CLOCK_BALANCE) BALANCE_OUTPUT $stage_dir/balance_repaired]
    set file [open $stage_dir/balance_repaired.txt]
    puts $report "\nsecond clock balance, on the repaired layout (balance_repaired.txt)\n[string trimright [read $file]]"
    close $file
    set input $stage_dir/balance_repaired.odb
    set input_def $stage_dir/balance_repaired.def
    lappend swaps $stage_dir/balance_repaired.swaps
    set found [misses [check $input $spef balanced]]
}
file copy -force $input $stage_dir/eco.odb
file copy -force $input_def $stage_dir/eco.def
file copy -force $spef $stage_dir/eco.spef
if {$last_layout ne ""} {
    set file [open $last_layout]
    lassign [read $file] cells_after wires_after
    close $file
    file delete $last_layout
} else {
    set cells_after $cells_before
    set wires_after $wires_before
}
foreach file_name $swaps {
    set file [open $file_name]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] == 3} {
            dict set cells_after [lindex $line 0] [lindex $line 2]
        }
    }
    close $file
}

# changes
set added {}
set removed {}
set resized {}
set changes [open $reports/eco_changes.txt w]
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict incr added $master
        puts $changes "added $name $master"
    } elseif {[dict get $cells_before $name] ne $master} {
        dict incr resized "[dict get $cells_before $name] -> $master"
        puts $changes "resized $name [dict get $cells_before $name] $master"
    }
}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr removed $master
        puts $changes "removed $name $master"
    }
}
close $changes
set rerouted 0
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        incr rerouted
    }
}
puts $report "\nchanges, repaired in [expr {[dict size $violations] ? [join [dict keys $violations] {, }] : "no mode"}] (each cell in eco_changes.txt)"
puts $report [format "  %d cells added, %d removed, %d resized, %d nets with new wiring" [tcl::mathop::+ 0 {*}[dict values $added]] \
    [tcl::mathop::+ 0 {*}[dict values $removed]] [tcl::mathop::+ 0 {*}[dict values $resized]] $rerouted]
foreach {kind counts} [list added $added removed $removed resized $resized] {
    dict for {master count} $counts {
        puts $report "  $kind $count $master"
    }
}
dict for {mode count} $violations {
    puts $report "  router violations after the $mode repair: $count"
}
if {[dict size $violations]} {
    puts $report "  check_placement passed after each repair"
}

set after [check $stage_dir/eco.odb $stage_dir/eco.spef after]
puts $report "\nafter (eco)"
puts $report [figure_table $after [check_clocks $stage_dir/eco.odb $stage_dir/eco.spef after]]
set left [misses $after]
if {[llength $left]} {
    puts $report "\nstill missing"
    foreach miss $left {
        puts $report "  [join $miss { }]"
    }
}
close $report
set file [open $reports/eco.txt]
puts [read $file]
close $file
if {[tcl::mathop::+ 0 {*}[dict values $violations]] > 0} {
    error "eco: router violations are left, see $stage_dir/repair_*.drc.rpt"
}
