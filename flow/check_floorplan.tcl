source flow/setup.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
proc verdict {ok text} {
    puts "[expr {$ok ? {met } : {MISS}}]  $text"
    if {!$ok} {
        incr ::misses
    }
}
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}
}

# outline and utilization
# Utilization counts cells and taps, without fill and decap, over the core less the memories.
set core [microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
verdict [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "aspect %.2f within 1.0 to 1.3" $aspect]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area)}]
# A routed database is held to the routed band, 53% within 1.5 points, as repair and spares add cells.
if {[info exists ::env(ROUTED)]} {
    verdict [expr {abs($utilization - 53.0) <= 1.5}] [format "routed utilization %.1f%% within 1.5 points of 53%%" $utilization]
} else {
    verdict [expr {$utilization <= 53.0}] [format "placed utilization %.1f%% at most 53%%" $utilization]
}
set plan [read [open $::env(FLOORPLAN_REPORT)]]
regexp {utilization ([0-9.]+)%} $plan -> planned
verdict [expr {abs($planned - 53.0) <= 1.5}] [format "planned final utilization %.1f%% within 1.5 points of 53%%" $planned]

# memories
set frame_stores [instances_of fakeram7_2048x39]
set bands [instances_of fakeram7_256x256]
set rows [instances_of fakeram_256x128]
set memories [concat $frame_stores $bands $rows]
verdict [expr {[llength $memories] == 12}] "12 memories found by master"
foreach inst $memories {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    verdict [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right + 1e-3 && $y1 <= $core_top + 1e-3 && [$inst isFixed]}] \
        "[$inst getName] fixed inside the core"
    foreach other $memories {
        lassign [microns [$other getBBox]] u0 v0 u1 v1
        if {$other ne $inst && min($x1, $u1) - max($x0, $u0) > 1e-3 && min($y1, $v1) - max($y0, $v0) > 1e-3} {
            verdict 0 "[$inst getName] clear of [$other getName]"
        }
    }
}

# orientation
# The pins sit on the left edge, so MY turns them east. The west column faces the search logic and
# each east pair faces its shared channel.
set expected {}
foreach inst $bands {
    dict set expected $inst MY
}
set accumulators {}
foreach inst $rows {
    if {[string match *current_row* [$inst getName]]} {
        dict set expected $inst MY
    } else {
        lappend accumulators $inst
    }
}
foreach inst $frame_stores orientation {MY R0 MY R0} {
    dict set expected $inst $orientation
}
foreach inst $accumulators orientation {MY MY R0 R0} {
    dict set expected $inst $orientation
}
dict for {inst orientation} $expected {
    verdict [expr {[$inst getOrient] eq $orientation}] "[$inst getName] turned $orientation, found [$inst getOrient]"
}
lassign [microns [[lindex $bands 0] getBBox]] x0 y0
lassign [microns [[lindex $bands 1] getBBox]] u0 v0
verdict [expr {abs($x0 - $u0) < 1e-3 && $y0 > $v0}] "band 0 stands over band 1"

# keep-outs
# No cell comes nearer a memory than its halo of 2 um across and 1.08 um along the rows.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    foreach memory $memories {
        lassign [microns [$memory getBBox]] u0 v0 u1 v1
        if {$x1 > $u0 - 2.0 + 1e-3 && $x0 < $u1 + 2.0 - 1e-3 && $y1 > $v0 - 1.08 + 1e-3 && $y0 < $v1 + 1.08 - 1e-3} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside memory halos"

# pins by edge and layer
set sides {left {clk rst_n cur_* ref_*} right {out_*} bottom {reg_* tck trst_n tms tdi tdo test_mode scan_*}}
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set side $edge
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [microns $box] x0 y0 x1 y1
            set on [dict create left [expr {$x0 <= $die_left + 1e-3}] right [expr {$x1 >= $die_right - 1e-3}] \
                bottom [expr {$y0 <= $die_bottom + 1e-3}] top [expr {$y1 >= $die_top - 1e-3}]]
            set level [[$box getTechLayer] getRoutingLevel]
            if {$side eq "" || ![dict get $on $side] || $level > 7} {
                lappend wrong [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges on M7 or below: [llength $wrong] wrong [lrange $wrong 0 4]"

# routing layers
set tech [[ord::get_db] getTech]
verdict [expr {[$block getMaxRoutingLayer] == [[$tech findLayer M7] getRoutingLevel]}] "signal routing up to M7"

# scan
# Every rising-edge flop but the TAP, the reset synchronizers and the stagger phase ring is a scan
# flop with its enable on scan_en, and each inferred clock gate outside the TAP opens on scan_en,
# through the buffers and inverter pairs that repair puts on its net.
set scan_en [[$block findBTerm scan_en] getNet]
proc buffered_from {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inverted ? "NULL" : $net}]
}
set plain {}
set unenabled {}
set scan_flops 0
set tied_spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match DFFHQN* $master] && ![string match u_tap_controller.* $name] \
            && ![string match u_clock_control.phase* $name] && ![string match *rst_sync* $name]} {
        lappend plain $name
    }
    set scan_enable [$inst findITerm SE]
    if {[string match spare_g* $name] && $scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL" &&
            [string match spare_g*_low [[$scan_enable getNet] getName]]} {
        incr tied_spares
        continue
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_en} {
            lappend unenabled $name
        }
    }
    if {[string match ICG* $master] && ![string match u_clock_control.u_stagger_* $name] \
            && ![string match u_tap_controller.* $name] && [buffered_from [[$inst findITerm SE] getNet]] ne $scan_en} {
        lappend unenabled $name
    }
}
verdict [expr {[llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops left [lrange $plain 0 4]"
verdict [expr {[llength $unenabled] == 0}] "[llength $unenabled] scan flops or clock gates off scan_en [lrange $unenabled 0 4], $tied_spares tied spares aside"

# chains
# Each chain is traced from its scan input through the SI pins, across the buffers and inverter pairs
# that repair puts on the way, to its scan output. A flop's group is the stagger gate that its clock
# comes from, through the tree, one functional gate and the register port's test clock multiplexer.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend loads {*}[next_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}
proc clock_group {inst} {
    set pin CLK
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_clock_control\.u_stagger_([0-9])\.} [$inst getName] -> group]} {
            return $group
        } elseif {[string match ICG* $master]} {
            set pin CLK
        } elseif {[string match u_clock_control.u_reg_clock_mux.* [$inst getName]]} {
            set pin A1
        } else {
            set pin A
        }
    }
    return ""
}
# A spare flop whose scan input is on its group's tie-low net belongs to no chain by plan.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_input [[$inst findITerm SI] getNet]
        if {[string match spare_g* [$inst getName]] && $scan_input ne "NULL" && [string match spare_g*_low [$scan_input getName]]} {
            incr spare_flops
            continue
        }
        dict set flops $inst 0
    }
}
set traced {}
set faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set list {}
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL" && [llength $list] <= [dict size $flops]} {
        set loads [next_loads $net]
        set inputs [lsearch -all -inline -regexp [lmap load $loads {
            expr {[string match *BTerm* $load] ? "port [$load getName]" : "[$load getInst] [[$load getMTerm] getName]"}
        }] { SI$|^port scan_out}]
        if {[llength $inputs] != 1} {
            lappend faults "chain $chain forks or stops after [llength $list] flops"
            break
        }
        lassign [lindex $inputs 0] inst pin
        if {$inst eq "port"} {
            set end $pin
            break
        }
        lappend list $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[string map {\\ {}} $end] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at '$end'"
    }
    dict set traced $chain $list
}
set crossing {}
set lengths {}
dict for {chain list} $traced {
    lappend lengths [llength $list]
    foreach inst $list {
        if {[dict exists $flops $inst]} {
            dict incr flops $inst
        }
        if {[clock_group $inst] ne $chain / 4} {
            lappend crossing "[$inst getName] in chain $chain"
        }
    }
    foreach end [list [lindex $list 0] [lindex $list end]] {
        if {$end ne "" && [string match *_sync.stage* [$end getName]]} {
            lappend faults "chain $chain ends on synchronizer [$end getName]"
        }
    }
}
set missed [llength [lsearch -all -exact [dict values $flops] 0]]
set repeated [llength [lsearch -all -regexp [dict values $flops] {^([2-9]|[1-9][0-9]+)$}]]
verdict [expr {[llength $faults] == 0}] "16 chains from scan_in to scan_out, four per group [lrange $faults 0 2]"
verdict [expr {$missed == 0 && $repeated == 0}] "[dict size $flops] scan flops, $missed on no chain, $repeated on several, $spare_flops tied spares aside"
verdict [expr {[llength $crossing] == 0}] "[llength $crossing] flops on a chain of another group [lrange $crossing 0 2]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "chain lengths $shortest to $longest, within 5%"

# chain map
# The map that the scan tests read must list the traced chains, flop for flop.
set map_file $::env(STAGE_DIR)/scan_chains.tsv
set listed {}
if {[file exists $map_file]} {
    set file [open $map_file]
    foreach line [split [read $file] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lassign [split $line \t] chain group position name
            dict lappend listed $chain $name
        }
    }
    close $file
}
set differ 0
dict for {chain list} $traced {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lmap inst $list {string map {\\ {}} [$inst getName]}]} {
        incr differ
    }
}
verdict [expr {[dict size $listed] == 16 && $differ == 0}] "chain map [file tail $map_file] lists the traced chains, $differ differ"

# SLVT share
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        incr cells
        if {$vt eq "SL"} {
            incr fast
        }
    }
}
verdict [expr {$fast <= 0.28 * $cells}] [format "SLVT %.1f%% of %d cells, at most 28%%" [expr {100.0 * $fast / $cells}] $cells]

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict [expr {$loose == 0}] "$loose supply pins unconnected"

puts "floorplan check: $misses misses"
exit [expr {$misses > 0}]
