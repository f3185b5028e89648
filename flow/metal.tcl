set ::clock_tree_built 1
source flow/setup.tcl
read_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports
set report [open $reports/edit.txt w]

proc fail {message} {
    puts $::report "metal: $message"
    close $::report
    error "metal: $message"
}
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc plain {name} {
    string map {\\ {}} $name
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# pins of the change
# Used spares and their tie nets lose dont_touch while their pins move, and every net that gains or
# loses a pin is routed again whole.
set changed {}
set new_nets {}
set used {}
set file [open $::env(CHANGE_MAP)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] inst_name pin net_name
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $inst_name"
    }
    if {[string match spare_g* $inst_name]} {
        regexp {^(spare_g\d+)_} $inst_name -> group
        dict set used $inst_name $group
    }
    if {[string index $net_name 0] eq "@"} {
        set net [$block findNet ${group}_[string range $net_name 1 end]]
    } else {
        set net [$block findNet [db_name $net_name]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            dict set new_nets $net_name 1
        }
    }
    if {$net eq "NULL"} {
        fail "no net $net_name for $inst_name/$pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed [$net getName] 1
}
close $file

# every driven net has one driver, and no net of the change is left without a load
dict for {name value} $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        fail "net [plain $name] has $drivers drivers and $loads loads"
    }
}

# unused spares keep dont_touch, and so do the tie nets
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

# the changed nets lose their wires
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts $report "nets to route: [dict size $changed] ([dict size $new_nets] new)"
puts $report "spares used: [dict size $used]"

# chains as stitched, retraced from the scan inputs through any buffers on the way
proc scan_load {net} {
    set seen {}
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend work [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}
proc scan_group {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        if {[regexp {u_stagger_(\d+)\.u_cell$} [plain [$inst getName]] -> group]} {
            return $group
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return -1
        }
    }
}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set list {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set iterm [scan_load $net]
        if {$iterm eq "NULL"} {
            break
        }
        if {[llength $list] > 2000} {
            fail "chain $chain does not end"
        }
        lappend list [$iterm getInst]
        set net [[[$iterm getInst] findITerm QN] getNet]
    }
    set ends {}
    set work [list $net]
    for {set step 0} {[llength $work] && $step < 64} {incr step} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        lappend ends {*}[lmap term [$net getBTerms] {$term getName}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend work [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {[lsearch -exact $ends "scan_out\[$chain\]"] < 0} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend chains $list
}
set lengths [lmap list $chains {llength $list}]
set before 0
set file [open $::env(CHAIN_MAP)]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        incr before
    }
}
close $file
set used_flops [llength [lsearch -all [dict keys $used] spare_g*_flop_*]]
if {[tcl::mathop::+ {*}$lengths] != $before + $used_flops} {
    fail "the chains hold [tcl::mathop::+ {*}$lengths] flops, not $before and the $used_flops used spare flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathfunc::max {*}$lengths] > $shortest * 1.05} {
    fail "chains of [join $lengths { }] flops are not within 5%"
}
set chain 0
foreach list $chains {
    foreach inst $list {
        if {[dict exists $used [$inst getName]]} {
            set group [scan_group [[$inst findITerm CLK] getNet]]
            if {$group != $chain / 4} {
                fail "[$inst getName] is clocked from scan group $group and stitched into chain $chain"
            }
            puts $report "flop [$inst getName]: chain $chain at [lsearch $list $inst], scan group $group"
        }
    }
    incr chain
}
puts $report "chains: [join $lengths { }] flops"

set map [open $stage_dir/scan_chains.tsv w]
puts $map "# scan chains of $stage_dir/metal.def, written by flow/metal.tcl"
set chain 0
foreach list $chains {
    puts $map [format "# chain %d: group %d, scan_in\[%d\] to scan_out\[%d\], %d flops" $chain [expr {$chain / 4}] \
        $chain $chain [llength $list]]
    incr chain
}
puts $map "# [join {chain group position instance cell {clock net}} \t]"
set chain 0
foreach list $chains {
    set position 0
    foreach inst $list {
        puts $map [join [list $chain [expr {$chain / 4}] $position [plain [$inst getName]] \
            [[$inst getMaster] getName] [plain [[[$inst findITerm CLK] getNet] getName]]] \t]
        incr position
    }
    incr chain
}
close $map

# spare map with the used spares marked
set input [open $::env(SPARE_MAP)]
set output [open $stage_dir/spare_map.tsv w]
foreach line [split [string trimright [read $input] \n] \n] {
    if {[string match "# spare cells of*" $line]} {
        puts $output "# spare cells of $stage_dir/metal.def, written by flow/metal.tcl from the release 1.2 map"
    } elseif {[string index $line 0] eq "#"} {
        puts $output "$line\tused by"
    } else {
        set name [lindex [split $line \t] 0]
        puts $output "$line\t[expr {[dict exists $used $name] ? {release 1.3} : {-}}]"
    }
}
close $input
close $output

# no cell changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        fail "new cell [plain $name]"
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
    fail "$moved cells changed and [expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}
puts $report "cells added, removed, resized or moved: 0"
close $report

write_db $stage_dir/edit.odb
write_def $stage_dir/edit.def
