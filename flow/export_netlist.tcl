source flow/setup.tcl
read_db $::env(INPUT_DB)

# scan outputs
# The scan outputs are left out of the proof on both sides, since the stitched chains drive them and the
# RTL ties them low.
set block [ord::get_db_block]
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

# taps carry no logic
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
