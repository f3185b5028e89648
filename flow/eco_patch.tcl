set ::clock_tree_built 1
source flow/setup.tcl
read_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports
source $::env(ECO_CONES)
set report [open $reports/patch.txt w]

# the router follows the edits from here on
set_routing_layers -signal M2-M7 -clock M6-M7
run_hook eco_open

proc register_key {inst} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} key
    return $key
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc fail {message} {
    puts $::report "eco: $message"
    close $::report
    error "eco: $message"
}

# start state
# Every cell of the release database is a start cell, and none of them may move.
set start_cells {}
set registers {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
        [$inst isDoNotTouch]]
    if {[string match {SDF*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]]} {
        dict set registers [register_key $inst] $inst
    }
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [[$net getWire] getLength]
    }
}

# nets of the new netlist in the database
# A leaf of a cone is a register output, a memory output or an input port. Input ports are taken
# behind their port buffers, which are kept as they are.
set net_map {}
set counter 0
proc new_net {{type SIGNAL}} {
    set net [odb::dbNet_create $::block "eco_net_[incr ::counter]"]
    $net setSigType $type
    return $net
}
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}
proc leaf_net {hash} {
    switch -glob $hash {
        R:* {
            regexp {^R:(.*):([^:]+)$} $hash -> key pin
            if {![dict exists $::registers $key]} {
                fail "no register $key for a cone leaf"
            }
            return [pin_net [[dict get $::registers $key] findITerm $pin]]
        }
        P:* {
            set bterm [$::block findBTerm [string range $hash 2 end]]
            if {$bterm eq "NULL"} {
                fail "no port for leaf $hash"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        M:* {
            regexp {^M:(.*):([^:]+)$} $hash -> name pin
            return [pin_net [[$::block findInst $name] findITerm $pin]]
        }
    }
    fail "cone leaf $hash has no counterpart"
}
proc mapped_net {name} {
    if {![dict exists $::net_map $name]} {
        if {[dict exists $::cone_leaves $name] && [dict get $::cone_leaves $name] ne "cone"} {
            dict set ::net_map $name [leaf_net [dict get $::cone_leaves $name]]
        } else {
            dict set ::net_map $name [new_net]
        }
    }
    return [dict get $::net_map $name]
}

# new registers, as scan flops
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set added_registers {}
foreach entry $new_registers {
    lassign $entry key name master pins source siblings
    if {![string match DFFHQN* $master]} {
        fail "new register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    dict set registers $key $inst
    dict set added_registers $key [list $inst $pins $source $siblings]
    foreach {pin net} $pins {
        if {$pin eq "QN"} {
            dict set net_map $net [pin_net [$inst findITerm QN]]
        }
    }
}

# cone cells
set added_cells {}
foreach entry $cone_cells {
    lassign $entry name master pins
    set prefix ""
    if {[regexp {^(.*)\.[^.]*$} [string map {\\ {}} $name] -> module]} {
        set prefix "$module."
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}eco_[incr counter]"]
    lappend added_cells $inst
    foreach {pin net} $pins {
        set target [mapped_net $net]
        if {[catch {[$inst findITerm $pin] connect $target} message]} {
            fail "$name $master $pin $net -> $target: $message"
        }
    }
}

# changed endpoints take the new cones
# The net that an endpoint leaves is kept for the sweep below.
set left_nets {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::left_nets $old
    }
    $iterm connect $net
}
proc gate_of {register} {
    set net [[$register findITerm CLK] getNet]
    while {1} {
        set inst [[driver_of $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}
set new_gate_enables {}
foreach entry $changed_endpoints {
    lassign $entry key name
    set net [mapped_net $name]
    switch -glob $key {
        R:* {
            regexp {^R:(.*):([^:]+)$} $key -> register pin
            move_pin [[dict get $registers $register] findITerm $pin] $net
        }
        O:* {
            set port_net [[$block findBTerm [string range $key 2 end]] getNet]
            set buffer [[driver_of $port_net] getInst]
            move_pin [$buffer findITerm A] $net
        }
        M:* {
            regexp {^M:(.*):([^:]+)$} $key -> macro pin
            move_pin [[$block findInst $macro] findITerm $pin] $net
        }
        G:* {
            dict set new_gate_enables $key $net
        }
    }
}

# clock gates
# A gate whose registers are all new is added beside the gate of the nearest peer on the same clock,
# with that gate's clock and test enable and its size. A release gate keeps its enable, and a change
# that names one stops here, since its group copies would need the new enable too.
set added_gates {}
foreach entry $new_gates {
    lassign $entry key name master pins known peers
    if {[llength $known] && [dict exists $new_gate_enables $key]} {
        fail "the change names the enable of release gate $name, which this stage does not edit"
    }
    if {[llength $known]} {
        continue
    }
    set peer NULL
    foreach members $peers {
        if {[llength $members]} {
            set peer [gate_of [dict get $registers [lindex $members 0]]]
            break
        }
    }
    if {$peer eq "NULL"} {
        fail "gate $name has no peer in the release database"
    }
    set gate [odb::dbInst_create $block [$peer getMaster] "[string map {\\ {}} $name]_eco"]
    [$gate findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$gate findITerm SE] connect [[$peer findITerm SE] getNet]
    [$gate findITerm ENA] connect [dict get $new_gate_enables $key]
    set clock [new_net CLOCK]
    [$gate findITerm GCLK] connect $clock
    lassign [center $peer] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend added_cells $gate
    dict set added_gates $key [list $gate $clock]
    puts $report "gate [$gate getName]: added beside [$peer getName] ([[$peer getMaster] getName])"
}

# dead cells
# Logic that no longer drives anything goes, back to the registers, memories and ports.
set removed_cells {}
set work $left_nets
set gone {}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $gone $net] || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] ||
                [regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} {
            continue
        }
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
                incr others
            }
        }
        if {$others} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend work [$iterm getNet]
            }
        }
        lappend removed_cells [list [$inst getName] $master]
        odb::dbInst_destroy $inst
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
}

# first places
# A new cell starts at the centre of the placed cells that it shares nets with, wide nets aside, and
# the legalizer then takes it to the nearest free sites.
proc neighbours {inst {widest 16}} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer isPlaced]} {
                lappend points [center $peer]
            }
        }
    }
    return $points
}
# A new register starts beside its counterpart, the release register whose name differs by the
# words that ECO_SEEDS pairs, since the new registers mostly connect to each other.
set unplaced $added_cells
dict for {key value} $added_registers {
    set inst [lindex $value 0]
    set counterpart [string map $::env(ECO_SEEDS) $key]
    if {![dict exists $registers $counterpart] || [dict get $registers $counterpart] eq $inst} {
        lappend unplaced $inst
        continue
    }
    set seed [dict get $registers $counterpart]
    set box [$seed getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    puts $report "register $key: starts beside $counterpart"
}
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set waiting {}
    set placed_now {}
    foreach inst $unplaced {
        set points [neighbours $inst [expr {$round < 10 ? 16 : 1000000}]]
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        lappend placed_now [list $inst $x $y]
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] new cells have no placed neighbour"
}

# clocks of the new registers
# Each new register takes the clock net, among those of the registers that share its gate in the
# new netlist, whose sinks lie nearest, so it joins that gate or group copy of it.
proc net_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [$iterm getInst]] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set scan_enable [[$block findNet scan_en_tree] getName]
foreach inst [dict values $registers] {
    if {[$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
dict for {key value} $added_registers {
    lassign $value inst pins source siblings
    set candidates {}
    foreach sibling $siblings {
        lappend candidates [[[dict get $registers $sibling] findITerm CLK] getNet]
    }
    if {[dict exists $added_gates $source]} {
        lappend candidates [lindex [dict get $added_gates $source] 1]
    }
    if {![llength $candidates]} {
        fail "register $key has no clock in the release database"
    }
    set best ""
    foreach net [lsort -unique $candidates] {
        set gap [distance [net_centre $net] [center $inst]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    [$inst findITerm CLK] connect [lindex $best 0]
    set enable $scan_enable
    foreach sibling $siblings {
        set pin [[dict get $registers $sibling] findITerm SE]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set enable [$pin getNet]
            break
        }
    }
    [$inst findITerm SE] connect $enable
}

# scan group of a clock net, from the stagger gate above it
# The register port's test clock multiplexer takes the first group's clock.
proc scan_group {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {u_stagger_(\d+)\.u_cell$} $name -> group]} {
            return $group
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return 0
        }
    }
}

# chains as stitched, through any buffers on the way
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
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set list {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set iterm [scan_load $net]
        if {$iterm eq "NULL"} {
            break
        }
        lappend list [$iterm getInst]
        set net [[[$iterm getInst] findITerm QN] getNet]
    }
    lappend chains $list
}
set lengths [lmap list $chains {llength $list}]
puts $report "chains before: [lsort -integer -unique $lengths] flops"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [expr {int(floor($shortest * 1.05)) - 3}]

# each new register between the two neighbours of its group that add the least wire
dict for {key value} $added_registers {
    set inst [lindex $value 0]
    set group [scan_group [[$inst findITerm CLK] getNet]]
    set here [center $inst]
    set best ""
    for {set chain [expr {$group * 4}]} {$chain < $group * 4 + 4} {incr chain} {
        set list [lindex $chains $chain]
        if {[llength $list] >= $longest} {
            continue
        }
        for {set position 1} {$position < [llength $list]} {incr position} {
            set before [center [lindex $list [expr {$position - 1}]]]
            set after [center [lindex $list $position]]
            set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $chain $position $cost]
            }
        }
    }
    if {$best eq ""} {
        fail "no chain of group $group has room for $key"
    }
    lassign $best chain position cost
    set list [lindex $chains $chain]
    set next [[lindex $list $position] findITerm SI]
    set input [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $input
    $next connect [pin_net [$inst findITerm QN]]
    lset chains $chain [linsert $list $position $inst]
    puts $report [format "register %s: clock %s, group %d, chain %d at %d, %.1f um more scan wire" $key \
        [[[$inst findITerm CLK] getNet] getName] $group $chain $position [expr {$cost / double($dbu)}]]
}
set lengths [lmap list $chains {llength $list}]
puts $report "chains after: [join $lengths { }] flops"

# legal places and routes
# Start cells are locked while the new cells are legalized and routed, and get their own status back.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED} &&
            ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}
run_hook eco_place
puts $report "\nplaced and routed globally: $::eco_result"

# repair of the new logic
# Synthesis sized the cones for its own estimate, so the new cells are sized and buffered on global
# routes, with every start cell kept as it is.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
run_hook eco_place
puts $report "repaired and placed again: $::eco_result"
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch [lindex [dict get $start_cells [$inst getName]] 4]
    }
}

run_hook eco_route
puts $report "routed: $::eco_result"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
}

# fill and checks
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/patch_drc.rpt

# what changed
set added 0
set moved {}
set removed 0
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        dict incr counts $master
    }
}
foreach {name value} $start_cells {
    if {[string match FILLER* [[lindex $value 0] getName]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $value 2] || [$inst getOrient] ne [lindex $value 3]} {
        lappend moved $name
    }
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] != [$wire getLength])} {
        incr rerouted
    }
}
puts $report "\ncells added: $added, removed: $removed, moved: [llength $moved] (fill aside), nets with new wiring: $rerouted"
dict for {master count} [lsort -stride 2 $counts] {
    puts $report "  added $count $master"
}
foreach line $removed_cells {
    puts $report "  removed [join $line { }]"
}
set violations [regexp -all -line {^violation type} [read [set file [open $reports/patch_drc.rpt]]]]
close $file
puts $report "router violations: $violations"
close $report

# clock sinks and cells of the release database that the change adds or removes
set file [open $reports/frozen_changes.txt w]
dict for {key value} $added_registers {
    puts $file "sink [string map {\\ {}} [[lindex $value 0] getName]]"
}
dict for {key value} $added_gates {
    if {![dict exists $start_cells [[lindex $value 0] getName]]} {
        puts $file "gate [string map {\\ {}} [[lindex $value 0] getName]]"
    }
}
foreach line $removed_cells {
    puts $file "removed [string map {\\ {}} [lindex $line 0]]"
}
close $file
set file [open $reports/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file

write_db $stage_dir/patch.odb
write_def $stage_dir/patch.def

# chain map of the patched layout
set map [open $stage_dir/scan_chains.tsv w]
puts $map "# scan chains of $stage_dir/patch.odb, written by flow/eco_patch.tcl"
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
        puts $map [join [list $chain [expr {$chain / 4}] $position [string map {\\ {}} [$inst getName]] \
            [[$inst getMaster] getName] [string map {\\ {}} [[[$inst findITerm CLK] getNet] getName]]] \t]
        incr position
    }
    incr chain
}
close $map
if {$violations} {
    error "eco: $violations router violations, see $reports/patch_drc.rpt"
}
