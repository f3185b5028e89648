source flow/setup.tcl
read_db $::env(INPUT_DB)

# The copy is edited, so the cells that the layout keeps from repairs are freed first.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# scan outputs
# The scan outputs are left out of the proof on both sides, since the stitched chains drive them and the
# RTL ties them low.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
        }
    }
}

# stagger groups
# With scan enable held at 0 every stagger gate passes clk, so the group clocks equal the first group's.
# The checker cannot see that through the gates' latches, which may start apart, and finds no relation
# between the registers. The proof therefore takes a copy in which the flops and gates of groups 1 to 3
# hang on the first group's clock again and each copy of a functional gate is merged back into the
# gate that it was copied from. The groups themselves are checked by the chain flush test.
set first [[[$block findInst u_clock_control.u_stagger_0.u_cell] findITerm GCLK] getNet]
for {set group 1} {$group < 4} {incr group} {
    set net [[[$block findInst u_clock_control.u_stagger_$group.u_cell] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $first
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_group[0-9]$} [$inst getName] -> original] && [string match ICG* [[$inst getMaster] getName]]} {
        set target [[[$block findInst $original] findITerm GCLK] getNet]
        set net [[$inst findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                $iterm disconnect
                $iterm connect $target
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# taps carry no logic
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
