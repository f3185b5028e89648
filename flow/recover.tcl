set ::clock_tree_built 1
source flow/setup.tcl

set reports $stage_dir/reports
file mkdir $reports
set margin $::env(RECOVER_SETUP_MARGIN)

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
        error "recover: $script failed, see $log"
    }
}

# routed layout with spares, extracted, and its clock gates
# Only thresholds change from here on, so the routed parasitics hold throughout. The clock gates are
# judged in a session of their own with the functional constraints, as the clock check measures skew.
if {![info exists ::env(RECOVER_DATA)]} {
    read_db $::env(INPUT_DB)
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/routed.spef
    session flow/recover_clock.tcl $stage_dir/clock.log [list SPEF $stage_dir/routed.spef RECOVER_OUTPUT $stage_dir/clock]
    session flow/recover.tcl $stage_dir/data.log [list INPUT_DB $stage_dir/clock.odb SPEF $stage_dir/routed.spef RECOVER_DATA 1]
    set report [open $reports/recover.txt w]
    foreach part {clock data} {
        set file [open $stage_dir/$part.txt]
        puts -nonewline $report [read $file]
        close $file
    }
    close $report
    set swaps [open $stage_dir/recover.swaps w]
    foreach part {clock data} {
        set file [open $stage_dir/$part.swaps]
        puts -nonewline $swaps [read $file]
        close $file
    }
    close $swaps
    puts [read [open $reports/recover.txt]]
    exit
}

# data cells, with the flow constraints
# The constraints are read after the parasitics, so that port budgets count from the routed clock arrivals.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slack {} {
    with_output_to_variable text {report_worst_slack -max -digits 3}
    if {![regexp {worst slack max ([-0-9.]+)} $text -> slack]} {
        error "recover: no worst setup slack"
    }
    return $slack
}

# worst setup slack through a cell's outputs
proc cell_slack {inst} {
    set worst 1e9
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "OUTPUT"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[$term getName]]
        if {$pin eq ""} {
            continue
        }
        foreach edge {rise fall} {
            set slack [get_property $pin slack_max_$edge]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# the same cell at the next slower threshold voltage, or nothing
proc slower {master} {
    if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set next [[ord::get_db] findMaster ${base}_[dict get {SL L L R} $vt]]
    return [expr {$next eq "NULL" ? "" : $next}]
}

# data cells that may change
# Clock buffers, clock gates, flops, hold delay cells, the clock and reset control and dont_touch cells
# (spares, memory clock buffers) keep their threshold. So does any cell that drives a clock pin.
proc data_cell {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst isBlock] || [[$inst getMaster] isFiller]} {
        return 0
    }
    foreach pattern {ICG* SDF* DFF* DHL* DLL* HB* TAP* DECAP* FILLER*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    foreach pattern {clkbuf* clkload* *clock_buffer* u_clock_control.*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] in {CLK clk}} {
                return 0
            }
        }
    }
    return 1
}

# gates behind the register port inputs
# These keep their thresholds: the repair stage pads the register port inputs for hold in shift at FF,
# and that padding comes out of the same paths' setup in capture at 333 ps. Threshold swaps there left
# capture with 1.9 ps after the repair (run 15).
set port_cone {}
set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match reg_* [$bterm getName]] && [$bterm getName] ne "reg_clk" \
            && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
    }
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $port_cone [$inst getName]] || [$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                continue
            }
            dict set port_cone [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}

set start_setup [worst_slack]
set vt_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [regexp {^(TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt
    if {[info exists vt]} {
        dict incr vt_before $vt
        unset vt
    }
}

# slower threshold by slack
# Cells are taken from the most slack down. Each is given the next slower threshold, and kept there only
# while the worst setup path through it keeps the margin; an SLVT cell that keeps it as LVT is tried once
# more as RVT.
set candidates {}
foreach inst [$block getInsts] {
    if {[slower [[$inst getMaster] getName]] ne "" && [data_cell $inst] && ![dict exists $port_cone [$inst getName]]} {
        set slack [cell_slack $inst]
        if {$slack > $margin} {
            lappend candidates [list $inst $slack]
        }
    }
}
set changed {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set first [[$inst getMaster] getName]
    while {[set next [slower [[$inst getMaster] getName]]] ne ""} {
        set old [$inst getMaster]
        $inst swapMaster $next
        if {[cell_slack $inst] < $margin} {
            $inst swapMaster $old
            break
        }
    }
    if {[[$inst getMaster] getName] ne $first} {
        lappend changed [list [$inst getName] $first [[$inst getMaster] getName]]
    }
}

set end_setup [worst_slack]
set vt_after {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [regexp {^(TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt
    if {[info exists vt]} {
        dict incr vt_after $vt
        unset vt
    }
}

set report [open $stage_dir/data.txt w]
puts $report [format "threshold by slack: %d of %d candidate cells changed, setup margin %s ps (flow constraints, slow corner); %d gates behind the register port inputs left as they were" \
    [llength $changed] [llength $candidates] $margin [dict size $port_cone]]
puts $report [format "worst setup of the flow constraints at SS %.1f -> %.1f ps; hold is left to the repair stage" $start_setup $end_setup]
foreach vt {SL L R} {
    set counts [lmap table [list $vt_before $vt_after] {expr {[dict exists $table $vt] ? [dict get $table $vt] : 0}}]
    puts $report [format "  %-2s cells %6d -> %6d" $vt {*}$counts]
}
close $report

set file [open $stage_dir/data.swaps w]
foreach line $changed {
    puts $file [join $line " "]
}
close $file

write_db $stage_dir/recover.odb
write_def $stage_dir/recover.def
