set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_count 4
set chains_per_group 4

# stagger clocks
set stagger_gates {}
set stagger_nets {}
for {set group 0} {$group < $group_count} {incr group} {
    set gate [$block findInst u_clock_control.u_stagger_$group.u_cell]
    lappend stagger_gates $gate
    lappend stagger_nets [[$gate findITerm GCLK] getNet]
}

# order along a path through the rows
# The path runs east along the strip to the middle of the column, up the column's west half, down its
# east half and on east along the strip, and winds across it in tiles of 6 um, so that flops next to
# each other on the path stand close together.
set boxes [region_boxes]
lassign [lindex [dict get $boxes strip] 0] strip_left strip_bottom strip_right strip_top
set column_left [tcl::mathfunc::min {*}[lmap box [dict get $boxes column] {lindex $box 0}]]
set column_right [tcl::mathfunc::max {*}[lmap box [dict get $boxes column] {lindex $box 2}]]
set column_top [tcl::mathfunc::max {*}[lmap box [dict get $boxes column] {lindex $box 3}]]
set column_middle [expr {($column_left + $column_right) / 2}]
proc path_index {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set tile 6.0
    if {$y < $::strip_top} {
        set part [expr {$x < $::column_middle ? 0 : 3}]
        set along [expr {int(($x - $::strip_left) / $tile)}]
        set across [expr {$along % 2 ? $::strip_top - $y : $y - $::strip_bottom}]
    } elseif {$x < $::column_middle} {
        set part 1
        set along [expr {int(($y - $::strip_top) / $tile)}]
        set across [expr {$along % 2 ? $::column_middle - $x : $x - $::column_left}]
    } else {
        set part 2
        set along [expr {int(($::column_top - $y) / $tile)}]
        set across [expr {$along % 2 ? $x - $::column_middle : $::column_right - $x}]
    }
    expr {($part * 1000 + $along) * 1000.0 + $across}
}

# scan flops by how they are clocked
# A flop hangs on the first stagger gate, on a functional gate below it, or, for the register port
# flops, on the test clock multiplexer, which takes the first group's clock, so those stay in group 0.
set stagger_net [lindex $stagger_nets 0]
set flops {}
set held {}
set direct_flops {}
set gated_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {$gate eq [lindex $stagger_gates 0]} {
        lappend flops [list [path_index $inst] $inst]
        lappend direct_flops $inst
    } elseif {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $stagger_net} {
        lappend flops [list [path_index $inst] $inst]
        dict lappend gated_flops $gate $inst
    } else {
        lappend held $inst
    }
}
set flops [lmap entry [lsort -real -index 0 $flops] {lindex $entry 1}]
set total [expr {[llength $flops] + [llength $held]}]
puts "scan: $total flops, [llength $held] held in group 0 by their clock"

# groups
# Flops are dealt to the groups in runs of about 100 along the path, so that each group is spread in
# patches over the whole die, and the run lengths are set so that the groups come out equal.
set run_length 100
set runs [expr {max(1, round($total / double($group_count) / $run_length))}]
set quota {}
for {set group 0} {$group < $group_count} {incr group} {
    set size [expr {$total / $group_count + ($group < $total % $group_count)}]
    lappend quota [expr {$size - ($group == 0 ? [llength $held] : 0)}]
}
set group_of {}
foreach inst $held {
    dict set group_of $inst 0
}
set next 0
for {set run 0} {$run < $runs} {incr run} {
    for {set group 0} {$group < $group_count} {incr group} {
        set share [lindex $quota $group]
        set length [expr {round(($run + 1) * $share / double($runs)) - round($run * $share / double($runs))}]
        foreach inst [lrange $flops $next [expr {$next + $length - 1}]] {
            dict set group_of $inst $group
        }
        incr next $length
    }
}

# group clocks
# A functional gate keeps the group of most of its flops, and each other group that its flops fall in
# gets a copy of the gate, with the same enables, on that group's stagger clock.
set copies 0
foreach inst $direct_flops {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [lindex $stagger_nets [dict get $group_of $inst]]
}
dict for {gate members} $gated_flops {
    set by_group {}
    foreach inst $members {
        dict lappend by_group [dict get $group_of $inst] $inst
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {group list} $by_group {list $group [llength $list]}]]
    set home [lindex $ranked 0 0]
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect [lindex $stagger_nets $home]
    foreach entry [lrange $ranked 1 end] {
        set group [lindex $entry 0]
        set name "[$gate getName]_group$group"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect [lindex $stagger_nets $group]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach inst [dict get $by_group $group] {
            set clock [$inst findITerm CLK]
            $clock disconnect
            $clock connect $net
            set box [$inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength [dict get $by_group $group]]
        $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
set sizes [lrepeat $group_count 0]
dict for {inst group} $group_of {
    lset sizes $group [expr {[lindex $sizes $group] + 1}]
}
puts "scan: groups of $sizes flops, $copies clock gate copies in [dict size $gated_flops] gates"

# chains
# Each group is cut along the path into four chains of equal length, each begun at the end nearer its
# scan input. No chain may end on the first stage of a synchronizer, so such a flop at either end
# changes places with its neighbour.
proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst point} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}
}
proc first_stage {inst} {
    string match *_sync.stage* [$inst getName]
}
set members [lrepeat $group_count {}]
foreach inst [concat $flops $held] {
    set group [dict get $group_of $inst]
    lset members $group [concat [lindex $members $group] [list $inst]]
}
set scan_chains {}
for {set group 0} {$group < $group_count} {incr group} {
    set ordered [lmap inst [lindex $members $group] {list [path_index $inst] $inst}]
    set ordered [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
    set size [llength $ordered]
    for {set part 0} {$part < $chains_per_group} {incr part} {
        set chain [expr {$group * $chains_per_group + $part}]
        set first [expr {$part * $size / $chains_per_group}]
        set last [expr {($part + 1) * $size / $chains_per_group - 1}]
        set list [lrange $ordered $first $last]
        set input [pin_center [$block findBTerm scan_in\[$chain\]]]
        if {[distance [lindex $list end] $input] < [distance [lindex $list 0] $input]} {
            set list [lreverse $list]
        }
        foreach {end inner} {0 1 end end-1} {
            if {[first_stage [lindex $list $end]]} {
                set swapped [lindex $list $inner]
                lset list $inner [lindex $list $end]
                lset list $end $swapped
            }
        }
        if {[first_stage [lindex $list 0]] || [first_stage [lindex $list end]]} {
            error "scan: chain $chain ends on a synchronizer"
        }
        lappend scan_chains $list
    }
}

# stitching
# The tie cell on each scan output goes, and a buffer drives the port from the last flop of its chain.
set scan_en [[$block findBTerm scan_en] getNet]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach list $scan_chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $list {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$output getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    set box [[lindex $list end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr chain
}
puts "scan: chains of [lsort -integer -unique [lmap list $scan_chains {llength $list}]] flops"

# scan enable
# The stagger gates' enable logic takes scan_en straight from the port, while a buffer at the port
# starts the tree that repair builds for the scan enable pins of the flops and gates. Those enables
# are checked against the clock at the root, before the tree's latency.
set tree_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_buffer]
set tree_net [odb::dbNet_create $block scan_en_tree]
foreach iterm [$scan_en getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
[$tree_root findITerm A] connect $scan_en
[$tree_root findITerm Y] connect $tree_net
lassign [pin_center [$block findBTerm scan_en]] x y
$tree_root setLocation $x [[$block getCoreArea] yMin]
$tree_root setPlacementStatus PLACED
set_dont_touch [sta::find_instance scan_en_buffer]
