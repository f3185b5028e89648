read_db $::env(SPARE_DB)
set block [ord::get_db_block]

if {[info exists ::env(PLANTED_DB)]} {
    # a copy with one spare cell left open to repair
    set inst [$block findInst $::env(PLANTED_CELL)]
    if {$inst eq "NULL"} {
        error "no cell $::env(PLANTED_CELL) in $::env(SPARE_DB)"
    }
    $inst setDoNotTouch 0
    write_db $::env(PLANTED_DB)
    puts "planted: $::env(PLANTED_CELL) has no dont_touch"
} else {
    # spare cells and the nets on their pins
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_PATTERN) [$inst getName]]} {
            continue
        }
        dict set cells [$inst getName] [$inst isDoNotTouch]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] [$net isDoNotTouch]
            }
        }
    }

    set table [open $::env(SPARE_FLAGS) w]
    puts $table "# dont_touch in $::env(SPARE_DB), [llength [$block getInsts]] instances"
    puts $table "# name\tkind\tdont_touch"
    dict for {name flag} $cells {
        puts $table "$name\tcell\t$flag"
    }
    dict for {name flag} $nets {
        puts $table "$name\tnet\t$flag"
    }
    close $table
    puts "spare dont_touch: [dict size $cells] cells and [dict size $nets] nets written"
}
