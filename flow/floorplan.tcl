source flow/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by master
set frame_stores [instances_of fakeram7_2048x39]
set bands [instances_of fakeram7_256x256]
set accumulators {}
foreach inst [instances_of fakeram_256x128] {
    if {[string match *current_row* [$inst getName]]} {
        set current_row $inst
    } else {
        lappend accumulators $inst
    }
}
if {[llength $frame_stores] != 4 || [llength $bands] != 3 || [llength $accumulators] != 4 || ![info exists current_row]} {
    error "floorplan: expected 4 frame stores, 3 band memories, 4 accumulators and the current row memory"
}
proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# cell area by region
set region_area {search 0.0 free 0.0}
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
    dict set region_area [unit_region [$inst getName]] [expr {[dict get $region_area [unit_region [$inst getName]]] + $area}]
}
set netlist_area [tcl::mathop::+ {*}[dict values $region_area]]

# area after layout
# The scan flops replace the plain ones after this step. Placement and its repair add about 8%, and
# the routed cells with taps came to 1.11 times the scan netlist's cells in the run that froze the
# RTL, so the core is sized for that final area at 53%.
set utilization 0.53
set placement_growth 1.08
set growth 1.11
set scan_cell [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set plain_cell [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan_step [expr {([$scan_cell getWidth] - [$plain_cell getWidth]) * [$scan_cell getHeight] / double($dbu * $dbu)}]
set scan_share [expr {1 + $flops * $scan_step / $netlist_area}]
set placed {}
dict for {region area} $region_area {
    dict set placed $region [expr {$area * $scan_share * $placement_growth}]
}
set final_area [expr {$growth * $netlist_area * $scan_share}]
set core_area [expr {$macro_area + $final_area / $utilization}]

# widths across the core, west to east
# Each pin channel is 4 um of routing between pin edges, with no rows, so pins escape there and climb
# to M5 to M7 over the macros. Halos keep 2 um between macros and rows.
set channel 4.0
set halo_x 2.0
set halo_y 1.08
set band_width [width_of [lindex $bands 0]]
set frame_width [width_of [lindex $frame_stores 0]]
set accumulator_width [width_of [lindex $accumulators 0]]

# Stacked memories stand four M4 tracks apart. The lowest pin of the upper one lies 48 nm from its
# edge, and flush against the lower one's obstruction the router cannot reach it within spacing.
set stack_gap 0.192
set macro_height [expr {max([height_of [lindex $frame_stores 0]], 2 * [height_of [lindex $bands 0]] + $stack_gap, \
    2 * [height_of [lindex $accumulators 0]] + $stack_gap)}]
set west_bank [expr {2 * $band_width + $channel}]
set east_bank [expr {4 * $frame_width + 2 * $accumulator_width + 3 * $channel}]
set fixed_width [expr {$west_bank + $east_bank + 2 * $halo_x}]

# core height and width
# The search logic takes the column between the banks down to the south edge, and the rest the pocket
# beside the current row memory (narrower than band 2 above it) and the strip on either side of the
# column's foot. The core area is fixed by the utilization, so a lower core gives a wider column and a
# lower strip. Of the heights on the row and track grid (2.16 um) whose die aspect lies within 1.0 to
# 1.3, the one with the lower of the two parts' planned densities at placement is taken.
set grid 2.16
set margin $grid
set pocket_width [expr {[width_of [lindex $bands 2]] - [width_of $current_row]}]
set pocket [expr {$pocket_width * [height_of $current_row]}]
proc plan_regions {core_height} {
    set core_width [expr {$::core_area / $core_height}]
    set column_width [expr {$core_width - $::fixed_width}]
    set strip_height [expr {$core_height - $::macro_height - $::halo_y}]
    set search [expr {[dict get $::placed search] / ($column_width * $core_height)}]
    set rest [expr {[dict get $::placed free] / \
        ($::pocket + ($core_width - $column_width) * $strip_height)}]
    set die_aspect [expr {($core_width + 2 * $::margin) / ($core_height + 2 * $::margin)}]
    return [list $core_width $column_width $strip_height $search $rest $die_aspect]
}
set best ""
for {set rows [expr {int(ceil(($macro_height + $halo_y + 5.0) / $grid))}]} {$rows * $grid <= $macro_height + 60.0} {incr rows} {
    set core_height [expr {$rows * $grid}]
    set plan [plan_regions $core_height]
    set die_aspect [lindex $plan end]
    if {$die_aspect < 1.0 || $die_aspect > 1.3} {
        continue
    }
    set worst [expr {max([lindex $plan 3], [lindex $plan 4])}]
    if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $core_height]
    }
}
if {$best ne ""} {
    set core_height [lindex $best 1]
} elseif {![info exists ::env(OUTLINE_DEF)]} {
    error "floorplan: no core height on the grid gives a die aspect within 1.0 to 1.3"
}

# outline of an earlier release
# Where OUTLINE_DEF names a DEF, its die is taken as it stands, with the same one-step margin, so that the
# layout takes the same place in the chip whatever its netlist (the 1.2 GHz grade); the pins follow below.
proc def_pins {path} {
    set in [open $path]
    set pins {}
    set die {}
    set in_pins 0
    while {[gets $in line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[string match "PINS *" $line]} {
            set in_pins 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set pin [list name $name shapes {}]
        } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict lappend pin shapes [list $layer $x1 $y1 $x2 $y2]
        } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {$orient ne "N"} {
                error "floorplan: pin [dict get $pin name] of $path has orientation $orient"
            }
            dict set pin status $status
            dict set pin at [list $x $y]
            lappend pins $pin
        }
    }
    close $in
    if {$die eq ""} {
        error "floorplan: $path has no DIEAREA"
    }
    return [list $die $pins]
}
if {[info exists ::env(OUTLINE_DEF)]} {
    lassign [def_pins $::env(OUTLINE_DEF)] outline_die outline_pins
    lassign $outline_die die_x1 die_y1 die_x2 die_y2
    if {$die_x1 != 0 || $die_y1 != 0} {
        error "floorplan: the die of $::env(OUTLINE_DEF) does not start at the origin"
    }
    set core_height [expr {$die_y2 / double($dbu) - 2 * $margin}]
    set core_area [expr {($die_x2 / double($dbu) - 2 * $margin) * $core_height}]
}
lassign [plan_regions $core_height] core_width column_width strip_height search_density rest_density

# outline on the site grid
# The core top is on both the row grid and the M4 track grid (2.16 um is eight rows and 45 tracks), so
# macros that are flush with it keep their pins on track.
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set aspect [expr {$core_width / $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro columns
# All memory pins sit on the left edge. The west columns are mirrored so that the band pins face east
# into the column. In the east bank each pair faces across its channel, and pairs stand back to back.
set core_top [expr {$margin + $core_height}]
proc place_memory {inst x y orientation} {
    set track 0.048
    set y [expr {floor($y / $track + 1e-6) * $track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [expr {[[$inst getBBox] xMax] / double($::dbu)}]
}
proc place_stack {upper lower x orientation} {
    place_memory $upper $x [expr {$::core_top - [height_of $upper]}] $orientation
    place_memory $lower $x [expr {$::core_top - [height_of $upper] - $::stack_gap - [height_of $lower]}] $orientation
}

set x $margin
place_stack [lindex $bands 0] [lindex $bands 1] $x MY
set x [expr {$x + $band_width + $channel}]
set band_edge [place_memory [lindex $bands 2] $x [expr {$core_top - [height_of [lindex $bands 2]]}] MY]
place_memory $current_row $x [expr {$core_top - [height_of [lindex $bands 2]] - $stack_gap - [height_of $current_row]}] MY
set column_left [expr {$band_edge + $halo_x}]

# The east bank is laid from the east edge inwards, so that its last column is flush with the core.
set x [expr {$margin + $core_width}]
foreach {upper lower orientation} [list [lindex $accumulators 2] [lindex $accumulators 3] R0 \
                                        [lindex $accumulators 0] [lindex $accumulators 1] MY] {
    set x [expr {$x - $accumulator_width}]
    place_stack $upper $lower $x $orientation
    if {$orientation eq "R0"} {
        set x [expr {$x - $channel}]
    }
}
foreach {east_member west_member} [lreverse $frame_stores] {
    set x [expr {$x - $frame_width}]
    place_memory $east_member $x [expr {$core_top - [height_of $east_member]}] R0
    set x [expr {$x - $channel - $frame_width}]
    place_memory $west_member $x [expr {$core_top - [height_of $west_member]}] MY
}
set column_right [expr {[[[lindex $frame_stores 0] getBBox] xMin] / double($dbu) - $halo_x}]
set column_width [expr {$column_right - $column_left}]

# rows and taps
# Row pieces under 14 um beside a macro would get no tap, so the channels keep none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# routing layers
# Signals are routed on M2 to M7, with M1 inside the cells, and M8 and M9 carry power only.
set_routing_layers -signal M2-M7
$block setMinRoutingLayer [[[[ord::get_db] getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]

# pins by edge
# The streams and the clock enter from the west and the output leaves east, over the banks on M6.
# The register port, TAP and scan pins stand on the south edge beside the strip.
proc port_names {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set west_ports [port_names {clk rst_n cur_* ref_*}]
set east_ports [port_names {out_*}]
set south_ports [port_names {reg_* tck trst_n tms tdi tdo test_mode scan_*}]

# The clock root sits at the middle of the west edge, level with the column.
# With OUTLINE_DEF, every signal pin takes that DEF's shapes and place instead, and a port that it lacks,
# or a pin of it that the netlist lacks, stops the step.
if {[info exists ::env(OUTLINE_DEF)]} {
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach pin $outline_pins {
        set name [dict get $pin name]
        if {$name in {VDD VSS}} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of $::env(OUTLINE_DEF) is not a port of the netlist"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        lassign [dict get $pin at] x y
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} [dict get $pin status]]
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no pin in $::env(OUTLINE_DEF)"
        }
    }
    puts "floorplan: $copied pins copied from $::env(OUTLINE_DEF)"
} else {
    place_pin -pin_name clk -layer M6 -location [list 0 [expr {$margin + $core_height / 2}]] -force_to_die_boundary
    set_io_pin_constraint -pin_names [lsearch -all -inline -not $west_ports clk] -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set_io_pin_constraint -pin_names $south_ports -region bottom:*
    place_pins -hor_layers M6 -ver_layers M5
}

# plan
set free_area [expr {$core_width * $core_height - $macro_area}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set report [open $stage_dir/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, aspect %.2f, die %.2f x %.2f um (%.0f um2, aspect %.2f)" $core_width $core_height $aspect \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "macro area %.0f um2, free area %.0f um2" $macro_area $free_area]
puts $report [format "netlist cells %.0f um2 (search %.0f, free %.0f), %d flops to scan" $netlist_area \
    [dict get $region_area search] [dict get $region_area free] $flops]
puts $report [format "planned final cells %.0f um2, utilization %.1f%%" $final_area [expr {100 * $final_area / $free_area}]]
puts $report [format "search logic: column %.2f um wide (x %.2f to %.2f) down to the south edge, %.0f um2 at placement, %.1f%%" \
    $column_width $column_left $column_right [dict get $placed search] \
    [expr {100 * [dict get $placed search] / ($column_width * $core_height)}]]
puts $report [format "other logic: strip %.2f um high beside the column's foot and a pocket of %.0f um2, %.0f um2 at placement, %.1f%%" \
    $strip_height $pocket [dict get $placed free] [expr {100 * $rest_density}]]
close $report
puts [read [open $stage_dir/floorplan.txt]]

write_db $stage_dir/floorplan.odb
