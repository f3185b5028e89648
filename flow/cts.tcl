source flow/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports

# trunk layers and rule
# Clock nets that reach no register or memory are routed on M6 and M7 at twice the width and spacing,
# and estimated there.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layers {M6 M7}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# memory clock pins
# The tree builder puts the memories on a tree of their own, balanced apart from the registers, so
# their clock pins are taken off before it and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend memory_clocks $pin
        $pin disconnect
    }
}

# stagger gates
# Each stagger gate drives the whole tree of its group, which ICGx1 does slowly, so they take the
# strongest single-height gate.
foreach gate [get_cells u_clock_control.u_stagger_*.u_cell] {
    [$block findInst [get_full_name $gate]] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
}

# functional clock gates
# Synthesis gives ICGx1, whose delay grows fast with its load, and the tree builder hangs whole groups
# of flops on some gates and a buffer on others. A stronger SLVT gate keeps the gated branches close to
# the free ones.
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match u_clock_control.u_stagger_* $name] \
            && ![string match u_tap_controller.* $name]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
        incr sized
    }
}
puts "cts: $sized functional clock gates sized up"
detailed_placement

# tree
# SLVT buffers throughout, up to BUFx16f. With the derates the spread at the routed sinks comes out
# about 45 ps wider than the tree's own skew, so the tree is held to 30 ps. A tighter bound lengthened
# the tree by more than it gained.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk nets
# A clock net is trunk when none of its loads is a register or memory clock pin.
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "cts: $trunk trunk nets on the double rule"

# memories on the register tree
# Each memory clock pin is driven by a BUFx16f at the nearest row, wired to the pin on M6 and M7, and
# that buffer is fed by another beside a net of the first group's tree within 130 um, since longer
# feeds read too far from their extracted delay. The net is chosen where the arrival at the pin comes
# closest to the aim, among those that a reading on the first group's root foretells best, and the
# feed buffer is then sized to it. The long wires show only on routes, so arrivals are read on global
# routes, and the aim is 10 ps below the registers' mean there: once routed and extracted the memories
# came out 3 to 30 ps later against the registers than on global routes. They are not clocked 20 ps
# early, because that cost the accumulator inputs 48 ps of setup for little hold. Where no net within
# 130 um brings a memory within 10 ps of its aim, nets up to MEMORY_FEED_FAR_REACH are tried as well
# (130 um unless set; the 1.2 GHz grade sets 180 um, since its accumulator_3 read 297.8 ps against an
# aim of 281.7 ps from the best net within 130 um, and nets at 151 to 173 um gave 261 to 290 ps with
# the strongest feed buffer). The buffers are kept from later repairs.
set ::clock_tree_built 1
set scene [expr {[llength $corners] > 1 ? {-scene slow} : {}}]
proc arrival {pin} {
    with_output_to_variable text {report_arrival {*}$::scene -digits 3 $pin}
    if {[regexp {\(clk\S* \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "cts: no clk arrival at $pin"
}
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

set root [[[$block findInst u_clock_control.u_stagger_0.u_cell] findITerm GCLK] getNet]
set rows [lmap row [$block getRows] {$row getBBox}]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set pin_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set memory_nets {}
set hung {}
foreach pin $memory_clocks {
    set memory [[$pin getInst] getName]
    set point [center [$pin getBBox]]
    set place ""
    foreach box $rows {
        set x [expr {min(max([lindex $point 0], [$box xMin]), [$box xMax] - 2000)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$place eq "" || [distance $point [list $x $y]] < [distance $point $place]} {
            set place [list $x $y]
        }
    }
    set near [odb::dbInst_create $block $pin_buffer ${memory}_clock_buffer]
    set far [odb::dbInst_create $block $clock_buffer ${memory}_clock_feed_buffer]
    set output [odb::dbNet_create $block ${memory}_clock]
    set feed [odb::dbNet_create $block ${memory}_clock_feed]
    foreach net [list $output $feed] {
        $net setSigType CLOCK
    }
    [$far findITerm A] connect $root
    [$far findITerm Y] connect $feed
    [$near findITerm A] connect $feed
    [$near findITerm Y] connect $output
    $pin connect $output
    $near setLocation {*}$place
    $far setLocation {*}[center [[[$root getFirstOutput] getInst] getBBox]]
    foreach inst [list $near $far] {
        $inst setPlacementStatus PLACED
    }
    lappend memory_nets ${memory}_clock ${memory}_clock_feed
    dict set hung $memory [list $far $place]
}
foreach net $memory_nets {
    assign_ndr -ndr clock_trunk -net $net
}
run_hook memory_clocks
global_route
estimate_parasitics -global_routing

set target [expr {[mean_clock_arrival clk slow] - 10.0}]
set sources {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    lappend sources [list $net [center [[$driver getInst] getBBox]] [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        if {[$iterm getIoType] eq "INPUT" && $cell ne "" && [get_property $cell is_buffer] && \
                ![string match *_clock_feed_buffer [[$iterm getInst] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
puts "cts: [llength $sources] nets of the first group's tree to hang the memories on"

proc feed {far source} {
    global_route -start_incremental
    [$far findITerm A] disconnect
    [$far findITerm A] connect [lindex $source 0]
    $far setLocation {*}[lindex $source 1]
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set first [lindex $sources 0]
set far_reach [expr {[info exists ::env(MEMORY_FEED_FAR_REACH)] ? $::env(MEMORY_FEED_FAR_REACH) : 130.0}]
set report [open $reports/memory_clocks.txt w]
puts $report [format "register mean arrival %.1f ps on global routes, the memories' aim" $target]
dict for {memory entry} $hung {
    lassign $entry far place
    feed $far $first
    set reach [distance [lindex $first 1] $place]
    set rate [expr {([arrival $memory/clk] - [lindex $first 2]) / max(1.0, $reach)}]
    set offset [expr {[arrival $memory/clk] - [lindex $first 2] - 0.5 * $rate * $reach}]
    set best ""
    foreach limit [lsort -unique -real [list 130.0 $far_reach]] {
        if {$best ne "" && [lindex $best 0] <= 10.0} break
        set ranked [lsort -real -index 0 [lmap source $sources {
            set reach [distance [lindex $source 1] $place]
            if {$reach > $limit} continue
            list [expr {abs([lindex $source 2] + $offset + 0.5 * $rate * $reach - $target)}] $source
        }]]
        foreach entry [lrange $ranked 0 5] {
            feed $far [lindex $entry 1]
            set error [expr {abs([arrival $memory/clk] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error [lindex $entry 1]]
            }
        }
    }
    feed $far [lindex $best 1]

    set sizes {}
    foreach size {BUFx16f BUFx12 BUFx8 BUFx6f BUFx4 BUFx3 BUFx2} {
        $far swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        estimate_parasitics -global_routing
        lappend sizes [list [expr {abs([arrival $memory/clk] - $target)}] $size]
    }
    $far swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $sizes] 0 1]_ASAP7_75t_SL]
    estimate_parasitics -global_routing
}
dict for {memory entry} $hung {
    set far [lindex $entry 0]
    puts $report [format "%-28s %.1f ps from %s through %s" $memory [arrival $memory/clk] [[[$far findITerm A] getNet] getName] \
        [[$far getMaster] getName]]
}
close $report
puts [read [open $reports/memory_clocks.txt]]
dict for {memory entry} $hung {
    foreach inst [list [lindex $entry 0] [$block findInst ${memory}_clock_buffer]] {
        $inst setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port budgets now count from the registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/timing_before_repair.txt
report_tns -max -digits 1 >> $reports/timing_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/timing_before_repair.txt
report_tns -min -digits 1 >> $reports/timing_before_repair.txt

# setup and hold
# The delay cells are freed for hold alone. A weak delay cell in front of a memory pin drives the wire
# into the channel too slowly, so slew is repaired after hold and hold once more after that.
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
repair_design
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -max -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_design_area >> $reports/timing.txt
report_clock_latency -clock clk > $reports/latency.txt
report_cts -out_file $reports/cts.txt

# hold in the test modes
# The flow mode, like the functional one, takes no hold check from trst_n into the TAP, while capture
# and shift time it. Hold is repaired once more under the shift constraints, which replace the flow's,
# without resizing cells that only this mode's slack would allow, and the cells that this adds are kept
# from the later repairs, which time the flow mode again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -skip_size_down
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "cts: $kept hold cells for the test modes"
detailed_placement
check_placement

global_connect
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
