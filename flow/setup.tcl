set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set memories {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128}
set stage_dir $::env(STAGE_DIR)

# technology, cells and memories
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $lef_dir/$memory.lef
}

# corners
# Up to placement only the slow corner is read. From the clock tree on the fast corner joins it for
# hold, and the memories' typical view serves both. The kit has two fast SIMPLE RVT libraries, and
# the platform's older one is taken.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach memory $memories {
        read_liberty {*}$corner_option $lib_dir/$memory.lib
    }
}

# cells kept out of repair
# The platform's fractional sizes stay out for congestion, and repair may not add flops or clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*}

# regions of the plan
# The search logic (window, cost lanes and search control) is planned in the column between the banks,
# next to the band pins, and its foot in the strip. Everything else, the current block and intra cost
# among it, is planned in the pocket beside the current row memory and the strip beside its own pins.
proc unit_region {name} {
    foreach pattern {u_search_window.* u_search_control.*} {
        if {[string match $pattern $name]} {
            return search
        }
    }
    return free
}

# memories by master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# column and strip
# Both are boxes in microns, found from the placed memories. The column is cut into a piece beside each
# memory of the second west column, so that the pocket beside the current row counts and the channel
# between the west columns does not.
proc region_boxes {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set west [instances_of fakeram7_256x256]
    set east [instances_of fakeram7_2048x39]
    foreach inst [instances_of fakeram_256x128] {
        if {[string match *current_row* [$inst getName]]} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    set column_right [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]
    set strip_top [tcl::mathfunc::min {*}[lmap inst [concat $west $east] {[$inst getBBox] yMin}]]
    set column {}
    foreach inst $west {
        set box [$inst getBBox]
        set outer 1
        foreach other $west {
            set rect [$other getBBox]
            if {[$rect xMax] > [$box xMax] && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]} {
                set outer 0
            }
        }
        if {$outer} {
            lappend column [lmap value [list [$box xMax] [$box yMin] $column_right [$box yMax]] {expr {$value / $dbu}}]
        }
    }
    set strip [lmap value [list [$core xMin] [$core yMin] [$core xMax] $strip_top] {expr {$value / $dbu}}]
    return [list column $column strip [list $strip]]
}

# hooks of the layout tool
proc run_hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# the design as the step before left it
proc read_design {} {
    if {[info exists ::env(INPUT_DB)]} {
        read_db $::env(INPUT_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_TOP)
    }
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    run_hook read_design
}
