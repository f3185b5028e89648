source flow/setup.tcl
read_design
set block [ord::get_db_block]

# two checksums of a text, as one name
proc digest {text} {
    format %08x%08x [zlib crc32 $text] [zlib adler32 $text]
}

# endpoint and leaf names
# Registers pair by their RTL name, the instance name up to the cell kind that synthesis appends, so
# that a register whose enable changed still pairs. Gates and nets have no names to pair.
proc register_key {inst} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} key
    return $key
}
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob $name {
        ICG* {return gate}
        DFF* - SDF* - DHL* - DLL* {return register}
        TIE* {return tie}
    }
    return logic
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a net's value as a hash of the logic behind it, down to registers, gates, memories and ports
set memo {}
proc net_hash {net} {
    if {$net eq "NULL"} {
        return U
    }
    set name [$net getName]
    if {[dict exists $::memo $name]} {
        return [dict get $::memo $name]
    }
    set value U
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set value "P:[string map {\\ {}} [$bterm getName]]"
        }
    }
    set driver [driver_of $net]
    if {$value eq "U" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        switch [cell_kind $inst] {
            register {set value "R:[register_key $inst]:$pin"}
            gate {set value "C:[gate_key $inst]"}
            macro {set value "M:[string map {\\ {}} [$inst getName]]:$pin"}
            tie {set value "T:[[$inst getMaster] getName]"}
            default {
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs "[[$iterm getMTerm] getName]=[net_hash [$iterm getNet]]"
                    }
                }
                set value [digest "[[$inst getMaster] getName]:$pin:[join [lsort $inputs] ,]"]
            }
        }
    }
    dict set ::memo $name $value
    return $value
}

# a clock gate is known by its enable and its clock
proc gate_key {inst} {
    set name [$inst getName]
    if {![dict exists $::gate_keys $name]} {
        dict set ::gate_keys $name pending
        set enable [net_hash [[$inst findITerm ENA] getNet]]
        set clock [net_hash [[$inst findITerm CLK] getNet]]
        dict set ::gate_keys $name [digest "$enable/$clock"]
    }
    return [dict get $::gate_keys $name]
}
set gate_keys {}

# endpoints: data pins of registers, enables of gates, memory inputs and output ports
set endpoints {}
set registers {}
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "register"} {
        dict set registers [register_key $inst] $inst
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "CLK"} {
                dict set endpoints "R:[register_key $inst]:$pin" [list $iterm [net_hash [$iterm getNet]]]
            }
        }
    } elseif {$kind eq "gate"} {
        set iterm [$inst findITerm ENA]
        dict set endpoints "G:[gate_key $inst]" [list $iterm [net_hash [$iterm getNet]]]
    } elseif {$kind eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                dict set endpoints "M:[string map {\\ {}} [$inst getName]]:[[$iterm getMTerm] getName]" \
                    [list $iterm [net_hash [$iterm getNet]]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        dict set endpoints "O:[string map {\\ {}} [$bterm getName]]" [list $bterm [net_hash [$bterm getNet]]]
    }
}
# clocks of registers, as the gate or port that drives them
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [cell_kind [$driver getInst]] eq "gate"} {
        return "G:[gate_key [$driver getInst]]"
    }
    return [net_hash $net]
}

# the reference netlist writes its hashes and stops
set out $::env(CONES_OUT)
if {![info exists ::env(CONES_BASE)]} {
    set file [open $out w]
    puts $file [list set base_endpoints [dict map {key value} $endpoints {lindex $value 1}]]
    puts $file [list set base_registers [dict keys $registers]]
    close $file
    puts "cones: [dict size $endpoints] endpoints and [dict size $registers] registers hashed"
    exit
}
source $::env(CONES_BASE)
set known_registers [dict create {*}[concat {*}[lmap key $base_registers {list $key 1}]]]

# changed endpoints and their cones
# Resynthesis gives other gates in most cones, so only the endpoints of new registers and those that
# the change names take the new logic. Equivalence with the new netlist at sign-off shows whether the
# list is complete.
set scope {}
set file [open $::env(CONES_SCOPE)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> pattern]} {
        lappend scope $pattern
    }
}
close $file
set changed {}
set differing 0
foreach {key value} $endpoints {
    lassign $value term hash
    if {[dict exists $base_endpoints $key] && [dict get $base_endpoints $key] eq $hash} {
        continue
    }
    incr differing
    regexp {^R:(.*):[^:]+$} $key -> register
    set named [expr {[string match R:* $key] && ![dict exists $known_registers $register]}]
    foreach pattern $scope {
        if {[string match $pattern $key]} {
            set named 1
        }
    }
    if {$named} {
        dict set changed $key $term
    }
}
set new_registers [lmap key [dict keys $registers] {expr {[dict exists $known_registers $key] ? [continue] : $key}}]

set cone_cells {}
set leaves {}
proc visit {net} {
    if {$net eq "NULL" || [dict exists $::leaves [$net getName]]} {
        return
    }
    set hash [net_hash $net]
    set driver [driver_of $net]
    if {[string match {[PRCMU]:*} $hash] || [string match U $hash] || $driver eq "NULL"} {
        dict set ::leaves [$net getName] $hash
        return
    }
    set inst [$driver getInst]
    dict set ::leaves [$net getName] cone
    if {[dict exists $::cone_cells [$inst getName]]} {
        return
    }
    dict set ::cone_cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            visit [$iterm getNet]
        }
    }
}
dict for {key term} $changed {
    visit [$term getNet]
}

# new registers and new gates, with the registers that share their clock
set clock_groups {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "register"} {
        dict lappend clock_groups [clock_source $inst] [register_key $inst]
    }
}
proc members_of {key} {
    expr {[dict exists $::clock_groups $key] ? [dict get $::clock_groups $key] : {}}
}
set gates {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "gate"} {
        set key "G:[gate_key $inst]"
        set members [members_of $key]
        set known [lmap member $members {expr {[dict exists $::known_registers $member] ? $member : [continue]}}]
        if {$key in [dict keys $changed] || [llength $known] < [llength $members]} {
            dict set gates $key [list $inst $known]
        }
    }
}

# description for the layout
proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}
set file [open $out w]
puts $file [list set cone_cells [dict values [dict map {name inst} $cone_cells {list $name [[$inst getMaster] getName] [connections $inst]}]]]
puts $file [list set cone_leaves $leaves]
set lines {}
dict for {key term} $changed {
    if {[string match O:* $key]} {
        lappend lines [list $key [[$term getNet] getName]]
    } else {
        lappend lines [list $key [[$term getNet] getName]]
    }
}
puts $file [list set changed_endpoints $lines]
set lines {}
foreach key $new_registers {
    set inst [dict get $registers $key]
    set source [clock_source $inst]
    set siblings [lmap member [members_of $source] {expr {[dict exists $::known_registers $member] ? $member : [continue]}}]
    lappend lines [list $key [$inst getName] [[$inst getMaster] getName] [connections $inst] $source $siblings]
}
puts $file [list set new_registers $lines]
set lines {}
dict for {key value} $gates {
    lassign $value inst known
    set clock [[$inst findITerm CLK] getNet]
    set peers {}
    foreach iterm [$clock getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isInputSignal] && $peer ne $inst && [cell_kind $peer] eq "gate"} {
            set peer_members [members_of "G:[gate_key $peer]"]
            lappend peers [lmap member $peer_members {expr {[dict exists $::known_registers $member] ? $member : [continue]}}]
        }
    }
    lappend lines [list $key [$inst getName] [[$inst getMaster] getName] [connections $inst] $known $peers]
}
puts $file [list set new_gates $lines]
close $file

# report
set report [open $::env(CONES_REPORT) w]
puts $report "endpoints: [dict size $endpoints], $differing with other logic than release 1.0, [dict size $changed] of them new or named by the change"
puts $report "registers: [dict size $registers], new [llength $new_registers]"
puts $report "cone cells: [dict size $cone_cells]"
set counts {}
dict for {name inst} $cone_cells {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} [lsort -stride 2 $counts] {
    puts $report "  $count $master"
}
puts $report "gates with new registers or a new enable: [dict size $gates]"
dict for {key value} $gates {
    lassign $value inst known
    puts $report "  [$inst getName]: [llength [members_of $key]] registers, [llength $known] of release 1.0"
}
puts $report "changed endpoints"
foreach key [lsort [dict keys $changed]] {
    puts $report "  $key"
}
close $report
puts "cones: [dict size $changed] changed endpoints, [llength $new_registers] new registers, [dict size $cone_cells] cells in their cones"
