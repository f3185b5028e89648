set ::clock_tree_built 1
source flow/setup.tcl
read_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports
set report [open $reports/spares.txt w]

# the router follows the edits from here on
set_routing_layers -signal M2-M7 -clock M6-M7
run_hook eco_open

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc fail {message} {
    puts $::report "spares: $message"
    close $::report
    error "spares: $message"
}

# group table
set group_cells {}
set file [open $::env(SPARE_GROUP)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] function master count tie
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fail "no master $master for $function"
    }
    lappend group_cells [list $function $master $count $tie]
}
close $file

# start state
# Every cell of the release 1.1 database is a start cell, and none of them may move.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [[$net getWire] getLength]
    }
}

# lattice of group centres
# Points of a square lattice turned by 45 degrees, (i + j) even, from the core corner and one pitch
# beyond the core on every side. A point off the rows moves to the nearest row point within one pitch,
# or is dropped, and points closer than half a pitch are merged, the one nearer its lattice place kept.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc row_point {x y} {
    set best {}
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $px $py]
        }
    }
    return $best
}
set core [$block getCoreArea]
set candidates {}
for {set j -1} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch} {incr j} {
    for {set i -1} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch} {incr i} {
        if {($i + $j) % 2} {
            continue
        }
        lassign [row_point [expr {[$core xMin] + $i * $pitch}] [expr {[$core yMin] + $j * $pitch}]] gap x y
        if {$gap < $pitch} {
            lappend candidates [list $gap $j $i $x $y]
        }
    }
}
set points {}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap j i x y
    set near 0
    foreach point $points {
        if {[distance [list $x $y] [lrange $point 2 3]] <= $pitch / 2} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend points [list $j $i $x $y]
    }
}
set points [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
}}} $points]
puts $report "groups: [llength $points] on a lattice of [expr {$pitch / double($dbu)}] um"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free sites
# Each row keeps the spans of its cells, fill aside, and the fill that stands on it, so a spare can
# go into the nearest gap that fits it, and the fill there is taken away.
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
}
set taken {}
set fill_at {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set key [$box yMin]
    if {[string match FILLER* [$master getName]]} {
        dict lappend fill_at $key [list [$box xMin] [$box xMax] $inst]
    } else {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The soft blockages at the pin channel mouths count as taken, since their rows stay clear for the
# channel wires.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $rows_at] {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
proc gaps {row} {
    if {[dict exists $::gap_cache $row]} {
        return [dict get $::gap_cache $row]
    }
    set box [$row getBBox]
    set spans [expr {[dict exists $::taken [$box yMin]] ? [lsort -integer -index 0 [dict get $::taken [$box yMin]]] : {}}]
    set gaps {}
    set left [$box xMin]
    foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
            continue
        }
        if {$x0 > $left} {
            lappend gaps [list $left $x0]
        }
        set left [expr {max($left, $x1)}]
    }
    if {$left < [$box xMax]} {
        lappend gaps [list $left [$box xMax]]
    }
    dict set ::gap_cache $row $gaps
    return $gaps
}
set gap_cache {}

# free row length in a box, in gaps that hold at least a two-input gate
set useful_gap [[[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] getWidth]
proc free_length {x0 y0 x1 y1} {
    set length 0
    dict for {row_y rows} $::rows_at {
        if {$row_y < $y0 || $row_y + $::row_height > $y1} {
            continue
        }
        foreach row $rows {
            foreach gap [gaps $row] {
                lassign $gap a b
                set overlap [expr {min($b, $x1) - max($a, $x0)}]
                if {$overlap >= $::useful_gap} {
                    incr length $overlap
                }
            }
        }
    }
    return $length
}

# the place nearest to a point with room for a group
# A window of 4 um by 15 rows around it must have one and a half times the group's row length free,
# so that the group stays together where the rows around its point are full.
proc group_anchor {x y need} {
    set half_width [expr {2 * $::dbu}]
    set half_height [expr {15 * $::row_height / 2}]
    set step [expr {$::dbu / 2}]
    for {set ring 0} {$ring <= 24} {incr ring} {
        set offsets [expr {$ring ? {} : {{0 0}}}]
        for {set k 0} {$k < $ring} {incr k} {
            lappend offsets [list $k [expr {$ring - $k}]] [list [expr {$ring - $k}] [expr {-$k}]] \
                [list [expr {-$k}] [expr {$k - $ring}]] [list [expr {$k - $ring}] $k]
        }
        foreach offset $offsets {
            set cx [expr {$x + [lindex $offset 0] * $step}]
            set cy [expr {$y + [lindex $offset 1] * $step}]
            if {[free_length [expr {$cx - $half_width}] [expr {$cy - $half_height}] [expr {$cx + $half_width}] \
                    [expr {$cy + $half_height}]] >= $need} {
                return [list $cx $cy]
            }
        }
    }
    return [list $x $y]
}

# the nearest gap of a row within reach that holds the cell, on the site grid
proc nearest_site {inst x y reach} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    dict for {row_y rows} $::rows_at {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        foreach row $rows {
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            foreach gap [gaps $row] {
                lassign $gap x0 x1
                set first [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
                set last [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
                if {$last < $first} {
                    continue
                }
                set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
                set left [expr {min(max($want, $first), $last)}]
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $left]
                }
            }
        }
    }
    return $best
}

# groups
# Each spare goes into the nearest free sites to its group's point, the largest cells first, and the
# fill under it is removed.
set spares {}
set anchors {}
set number 0
set reach [expr {8 * $dbu}]
foreach point $points {
    lassign $point j i x y
    set prefix [format "spare_g%02d" $number]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach entry $group_cells {
        lassign $entry function master count tie
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${function}_$k]
            lappend cells $inst
            switch $function {
                tiehi {
                    [$inst findITerm H] connect $high
                }
                tielo {
                    [$inst findITerm L] connect $low
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [expr {$tie eq "high" ? $high : $low}]
                        }
                    }
                }
            }
            dict set spares [$inst getName] [list $number $function $inst]
        }
    }
    set need [expr {3 * [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / 2}]
    lassign [group_anchor $x $y $need] anchor_x anchor_y
    lappend anchors [list $anchor_x $anchor_y]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set best [nearest_site $inst $anchor_x $anchor_y $reach]
        if {$best eq ""} {
            fail "no free sites within [expr {$reach / $dbu}] um of group $number at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        }
        lassign $best cost row left
        set bottom [[$row getBBox] yMin]
        set right [expr {$left + [[$inst getMaster] getWidth]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        dict lappend taken $bottom [list $left $right]
        dict unset gap_cache $row
        set kept {}
        foreach fill [expr {[dict exists $fill_at $bottom] ? [dict get $fill_at $bottom] : {}}] {
            lassign $fill x0 x1 filler
            if {$x0 < $right && $x1 > $left} {
                odb::dbInst_destroy $filler
            } else {
                lappend kept $fill
            }
        }
        dict set fill_at $bottom $kept
    }
    incr number
}

# legal places and routes
# Start cells are locked while the spares are legalized and their tie nets routed, and get their own
# status back after.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
            ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}
run_hook eco_place
puts $report "placed and routed globally: $::eco_result"
run_hook eco_route
puts $report "routed: $::eco_result"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
}

# spares kept from later repair
foreach name [dict keys $spares] {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# fill and checks
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/spares_drc.rpt

# what changed
set added 0
set moved {}
set removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![dict exists $start_cells [$inst getName]]} {
        incr added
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
puts $report "cells added: $added, removed: $removed, moved: [llength $moved] (fill aside), nets with new wiring: $rerouted"
set violations [regexp -all -line {^violation type} [read [set file [open $reports/spares_drc.rpt]]]]
close $file
puts $report "router violations: $violations"

# spread of each group about its mean, and places moved off their points
set members {}
foreach {name value} $spares {
    lassign $value number function inst
    dict lappend members $number [center $inst]
}
set spread 0
dict for {number centres} $members {
    set middle [list [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}] \
        [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]]
    foreach centre $centres {
        set spread [expr {max($spread, [distance $centre $middle])}]
    }
}
set shifted {}
foreach point $points anchor $anchors {
    set gap [distance [lrange $point 2 3] $anchor]
    if {$gap > 0} {
        lappend shifted [format "%.1f" [expr {$gap / double($dbu)}]]
    }
}
puts $report [format "groups: largest distance of a spare from its group's centre %.2f um" [expr {$spread / double($dbu)}]]
puts $report "groups: [llength $shifted] places moved off full rows, by [join $shifted {, }] um"

write_db $stage_dir/spares.odb
write_def $stage_dir/spares.def

# spare map
# A spare flop's scan group is that of the nearest scan flop of the chain map, with that flop's chain
# and position as the place to join.
set chain_flops {}
set file [open $::env(CHAIN_MAP)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] chain group position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "chain flop $name is not in the database"
    }
    lappend chain_flops [list [center $inst] $chain $group $position $name]
}
close $file
set map [open $stage_dir/spare_map.tsv w]
puts $map "# spare cells of $stage_dir/spares.odb, written by flow/spares.tcl"
puts $map "# [join {instance cell function group x y {scan group} {nearest chain flop}} \t]"
foreach name [lsort [dict keys $spares]] {
    lassign [dict get $spares $name] number function inst
    lassign [center $inst] x y
    set scan_group -
    set nearest -
    if {$function eq "flop"} {
        set best ""
        foreach flop $chain_flops {
            set gap [distance [lindex $flop 0] [list $x $y]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap {*}[lrange $flop 1 end]]
            }
        }
        lassign $best gap chain scan_group position flop_name
        set nearest "chain $chain position $position $flop_name"
    }
    puts $map [join [list $name [[$inst getMaster] getName] $function $number [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] $scan_group $nearest] \t]
}
close $map
close $report
if {$violations} {
    error "spares: $violations router violations, see $reports/spares_drc.rpt"
}
if {[llength $moved] || $removed} {
    error "spares: [llength $moved] start cells moved and $removed removed"
}
