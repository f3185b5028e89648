set mode $::env(MODE)
set insertion_limit $::env(INSERTION_MAX_PS)
set skew_limit $::env(SKEW_MAX_PS)
set spef $::env(CLOCK_SPEF)

# a miss or a fault ends the session with its verdict
proc fail {text} {
    puts "clock tree $::mode: FAIL $text"
    exit 1
}

foreach file [concat $::env(LIBERTY_FILES) [list $::env(CLOCK_DB) $::env(CLOCK_RULES) constraints/$mode.sdc]] {
    if {![file readable $file]} {
        fail "cannot run: $file is missing"
    }
}

# slow corner
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_db $::env(CLOCK_DB)

# parasitics
# The first mode extracts and writes the SPEF, and the next reads the same file.
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(CLOCK_RULES)
    file mkdir [file dirname $spef]
    write_spef $spef
}
read_spef $spef

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# clocks of clk
set clk_clocks {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name eq "clk" || [string match clk_group* $name]} {
        lappend clk_clocks $name
    }
}
if {[llength $clk_clocks] == 0} {
    fail "no clk clock in constraints/$mode.sdc"
}

# sinks
# Every register clock pin must be reached by some clock, and those reached by a clk clock are sinks.
# The memories are found by their Liberty cells, since their clock pins are no register clock pins to
# the timer.
# A spare flop's clock is tied low on its group's tie net by plan, so it is no sink. A spare flop on
# any other net is judged as every register is.
set sinks {}
set others {}
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : ""}]
set tied_spares 0
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] == 0} {
        set net [get_nets -of_objects $pin]
        if {$spare_pattern ne "" && [string match $spare_pattern [get_full_name [get_cells -of_objects $pin]]] &&
                $net ne "" && [string match ${spare_pattern}_low [get_full_name $net]]} {
            incr tied_spares
            continue
        }
        fail "[get_full_name $pin] is reached by no clock"
    }
    set own [lmap name $clocks {expr {$name in $clk_clocks ? $name : [continue]}}]
    if {[llength $own] > 0} {
        lappend sinks $pin register
    } else {
        dict incr others [join $clocks ,]
    }
}
set memories 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst liberty_cell]
    if {$cell in {"" NULL} || ![get_property $cell is_memory]} {
        continue
    }
    incr memories
    set clock_pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        fail "memory [get_full_name $inst] has [llength $clock_pins] clock pins"
    }
    lappend sinks [lindex $clock_pins 0] memory
}
if {$memories != $::env(MEMORY_COUNT)} {
    fail "$memories memories found, $::env(MEMORY_COUNT) expected"
}

# extracted parasitics on every clock net
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}
set bare_clock_nets {}
foreach net [sta::find_all_clk_nets] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            lappend bare_clock_nets [get_full_name $net]
        }
    }
}

# arrivals
# Each arrival counts from the rising edge of the sink's own clock, so a group clock's edge offset in
# shift is taken off. Late arrivals carry the late derate and early ones the early derate, so the skew
# holds on-chip variation without common path credit.
set edges {}
foreach name $clk_clocks {
    dict set edges $name [expr {[lindex [[get_clocks $name] waveform] 0] * 1e12}]
}
set latest -1e9
set earliest 1e9
set counts {register 0 memory 0}
foreach {pin kind} $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set own {}
    foreach name $clocks {
        if {[dict exists $edges $name]} {
            lappend own $name
        }
    }
    if {[llength $own] != 1} {
        fail "[get_full_name $pin] is reached by clk clocks {$own}"
    }
    set edge [dict get $edges [lindex $own 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    set late [expr {$late - $edge}]
    set early [expr {$early - $edge}]
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
    dict incr counts $kind
}
set skew [expr {$latest - $earliest}]

puts [format "clock tree %s: %d register and %d memory clock pins on %s" $mode [dict get $counts register] \
    [dict get $counts memory] [join $clk_clocks {, }]]
puts [format "clock tree %s: %d spare flop clock pins tied low, not sinks" $mode $tied_spares]
puts [format "clock tree %s: earliest %.1f ps at %s" $mode $earliest $earliest_pin]
puts [format "clock tree %s: latest %.1f ps at %s" $mode $latest $latest_pin]
puts [format "clock tree %s: %d clock nets without parasitics, other register clocks %s" $mode [llength $bare_clock_nets] \
    [expr {[dict size $others] ? $others : "none"}]]
set misses {}
if {$latest > $insertion_limit} {
    lappend misses [format "insertion %.1f ps over %s ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {[llength $bare_clock_nets] > 0} {
    lappend misses "[llength $bare_clock_nets] clock nets without parasitics ([join [lrange $bare_clock_nets 0 4] {, }])"
}
if {[llength $misses] > 0} {
    fail [join $misses {, }]
}
puts [format "clock tree %s: PASS insertion %.1f ps (at most %s), skew %.1f ps (at most %s)" $mode $latest \
    $insertion_limit $skew $skew_limit]
