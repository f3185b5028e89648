source flow/setup.tcl
read_db $::env(CHECK_DB)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}
set mode $::env(MODE)
read_sdc [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "constraints/$mode.sdc"}]

# each reset pin into the handshakes that it gates, timed and met
set misses 0
foreach {reset outputs} {rst_n {cur_tready ref_tready out_tvalid} reg_rst_n {reg_ack reg_rdata[0]}} {
    foreach output $outputs {
        set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max]
        if {[llength $paths] == 0} {
            puts "MISS  $mode: $reset to $output is not timed"
            incr misses
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set verdict [expr {$slack >= 0 ? "met " : "MISS"}]
        if {$slack < 0} {
            incr misses
        }
        puts [format "%s  %s: %s to %s, slack %.1f ps" $verdict $mode $reset $output $slack]
    }
}
puts "reset paths $mode: [expr {$misses ? {FAIL} : {PASS}}]"
