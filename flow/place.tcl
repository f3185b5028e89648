source flow/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every rising-edge flop becomes the scan flop of its Vt, which has the same QN output, so chains will
# invert. The TAP, the reset synchronizers (both on asynchronous flops) and the stagger phase ring stay
# plain. Until the chains are stitched each scan input reads the flop's own data input, so the flop
# behaves alike with scan enable at 0 or 1.
set scan_en [[$block findBTerm scan_en] getNet]
set kept_plain {u_tap_controller.* u_clock_control.phase* *rst_sync*}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        continue
    }
    set plain 0
    foreach pattern $kept_plain {
        if {[string match $pattern [$inst getName]]} {
            set plain 1
        }
    }
    if {$plain} {
        continue
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} net $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [lindex $nets 0]
    incr swapped
}
puts "scan: $swapped flops swapped"

# clock gate test enables
# Synthesis ties the test enable of the clock gates that it infers low. Scan enable opens them, so that
# every scan flop sees its group clock in shift. The stagger gates and the TAP's gates, which serve no
# scan flop, keep theirs.
set opened 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_control.u_stagger_* $name] \
            || [string match u_tap_controller.* $name]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_en
    incr opened
}
puts "scan: $opened clock gates opened by scan enable"

# stagger gates at the root
# The four stagger gates are fixed at the west edge of the column, level with the clk pin, so that the
# root reaches them over the shortest wire and the four group trees start from one place.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
set column_x [expr {round([lindex [lindex [dict get [region_boxes] column] 0] 0] * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $column_x && [$box xMin] < $column_x + 5 * $dbu} {
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $clk_y)}] $row]
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_clock_control.u_stagger_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates entry [lrange [lsort -real -index 0 $rows] 0 [expr {[llength $gates] - 1}]] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + 4 * $site}]
    foreach other [$block getInsts] {
        set taken [$other getBBox]
        if {[$other isFixed] && [$taken yMin] == [$box yMin] && [$taken xMax] > $x && [$taken xMin] < $x + [[$gate getMaster] getWidth]} {
            set x [$taken xMax]
        }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
}

# soft blockages at the channel mouths
# The pin channels end at the strip, where their wires turn down to the logic. The strip below each
# channel is kept clear of logic so that those wires find room.
lassign [lindex [dict get [region_boxes] strip] 0] strip_left strip_bottom strip_right strip_top
set memories [concat [instances_of fakeram7_2048x39] [instances_of fakeram7_256x256] [instances_of fakeram_256x128]]
set edges [lsort -real -unique [concat {*}[lmap inst $memories {list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]}]]]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set width [expr {$right - $left}]
    set covered 0
    foreach inst $memories {
        set box [$inst getBBox]
        if {[$box xMin] / double($dbu) < $left + 0.01 && [$box xMax] / double($dbu) > $right - 0.01} {
            set covered 1
        }
    }
    if {!$covered && $width > 0.5 && $width < 8.0} {
        create_blockage -region [list [expr {$left - 2}] [expr {$strip_top - 4}] [expr {$right + 2}] $strip_top] -soft
    }
}

# global placement
# The target density sits 3% above the rows' average load, so that the cells spread over the column,
# the pocket and the strip alike.
proc row_area {boxes} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row [$block getRows] {
            set rect [$row getBBox]
            set width [expr {min([$rect xMax] / $dbu, $x1) - max([$rect xMin] / $dbu, $x0)}]
            set height [expr {min([$rect yMax] / $dbu, $y1) - max([$rect yMin] / $dbu, $y0)}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area + $width * $height}]
            }
        }
    }
    return $area
}
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}
set core [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
    [[$block getCoreArea] yMax]] {expr {$value / double($dbu)}}]
set cell_load 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_load [expr {$cell_load + [cell_area $inst]}]
    }
}
set average [expr {$cell_load / [row_area [list $core]]}]
set density [expr {$average + 0.03}]
puts [format "placement: rows %.1f%% full on average, target density %.2f" [expr {100 * $average}] $density]

global_placement -timing_driven -density $density

# scan groups, clocks and chains
source flow/scan.tcl

# port buffers
# Every port gets a buffer of its own next to its pin, so that the neighbors see one known load and
# drive, and the wires across the memory banks are driven from a buffer rather than from logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Once sized, the port buffers are kept from later repairs, which otherwise remove the buffer of a
# port whose path is long (rst_n, in the test modes).
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set cells [expr {[$bterm getIoType] eq "INPUT" ? [lmap iterm [$net getITerms] {$iterm getInst}] : \
        [list [[$net getFirstOutput] getInst]]}]
    foreach inst $cells {
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {[llength $cells] == 1 && $cell ne "" && [get_property $cell is_buffer]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept port buffers kept from later repairs"

# setup repair
# Placed timing is judged after repair, because the long wires to the memory banks are only
# buffered and sized here.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# placed timing at the slow corner
set reports $stage_dir/reports
file mkdir $reports
estimate_parasitics -placement

# every endpoint constrained, every register clocked, no loop
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
    puts [read [open $reports/check_setup.txt]]
    error "constraints leave paths untimed, see $reports/check_setup.txt"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -max -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_design_area >> $reports/timing.txt
run_hook place_reports

# density by part of the floorplan
# The column between the banks and its foot in the strip, the pocket beside the current row memory,
# and the strip west and east of the foot, each with its load and the share of the search logic.
set bands [instances_of fakeram7_256x256]
set current_row [lindex [lsearch -all -inline -glob [lmap inst [instances_of fakeram_256x128] {$inst getName}] *current_row*] 0]
set current_box [[$block findInst $current_row] getBBox]
set column_left [expr {[[[lindex $bands end] getBBox] xMax] / double($dbu)}]
set column_right [expr {[tcl::mathfunc::min {*}[lmap inst [instances_of fakeram7_2048x39] {[$inst getBBox] xMin}]] / double($dbu)}]
set strip_top [expr {[$current_box yMin] / double($dbu)}]
lassign $core core_left core_bottom core_right core_top
set parts [dict create \
    column [list $column_left $strip_top $column_right $core_top] \
    foot [list $column_left $core_bottom $column_right $strip_top] \
    pocket [list [expr {[$current_box xMax] / double($dbu)}] $strip_top $column_left [expr {[$current_box yMax] / double($dbu)}]] \
    west [list $core_left $core_bottom $column_left $strip_top] \
    east [list $column_right $core_bottom $core_right $strip_top]]
set loads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict for {part bounds} $parts {
        lassign $bounds x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict lappend loads $part [unit_region [$inst getName]] [cell_area $inst]
            break
        }
    }
}
set report [open $reports/regions.txt w]
dict for {part bounds} $parts {
    set area 0.0
    set search 0.0
    foreach {region value} [expr {[dict exists $loads $part] ? [dict get $loads $part] : {}}] {
        set area [expr {$area + $value}]
        if {$region eq "search"} {
            set search [expr {$search + $value}]
        }
    }
    set rows [row_area [list $bounds]]
    puts $report [format "%-6s %6.0f um2 of cells on %6.0f um2 of rows, density %5.1f%%, search logic %5.1f%% of its cells" \
        $part $area $rows [expr {$rows > 0 ? 100 * $area / $rows : 0}] [expr {$area > 0 ? 100 * $search / $area : 0}]]
}
close $report

# supplies of the new cells
global_connect

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog -remove_cells {TAPCELL*} $stage_dir/$::env(DESIGN_TOP).v

# chain map
# Names are written as in the netlist, without the escapes of the database.
set map [open $stage_dir/scan_chains.tsv w]
puts $map "# scan chains of $stage_dir/place.odb, written by flow/place.tcl"
set chain 0
foreach list $scan_chains {
    puts $map [format "# chain %d: group %d, scan_in\[%d\] to scan_out\[%d\], %d flops" $chain [expr {$chain / $chains_per_group}] \
        $chain $chain [llength $list]]
    incr chain
}
puts $map "# [join {chain group position instance cell {clock net}} \t]"
set chain 0
foreach list $scan_chains {
    set position 0
    foreach inst $list {
        puts $map [join [list $chain [expr {$chain / $chains_per_group}] $position [string map {\\ {}} [$inst getName]] \
            [[$inst getMaster] getName] [string map {\\ {}} [[[$inst findITerm CLK] getNet] getName]]] \t]
        incr position
    }
    incr chain
}
close $map

# trial clock tree
# The tree is built on the placed design in memory and not kept. The insertion delay at the farthest
# sink is held to 320 ps, which leaves 30 ps of the cap for routing. Clock cells are SLVT, which the
# SLVT share of 28% allows for.
set_wire_rc -clock -layers {M6 M7}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_output_to_variable latency {report_clock_latency -clock clk}
regexp {([0-9.]+)\s+([0-9.]+)\s+latency\s+([0-9.]+)\s+skew} $latency -> earliest latest skew
set verdict [format "clk insertion %.0f to %.0f ps, skew %.0f ps, against 320 ps for the trial: %s" \
    $earliest $latest $skew [expr {$latest <= 320 ? "met" : "missed"}]]
puts $verdict
set trial [open $reports/clock_trial.txt w]
puts $trial $verdict
puts $trial $latency
close $trial
report_clock_skew -clock clk >> $reports/clock_trial.txt
report_cts >> $reports/clock_trial.txt
