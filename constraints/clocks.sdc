# clk
# The functional period is 943 ps (1.06 GHz), or FUNC_PERIOD in ps where the environment gives it (833 for
# the 1.2 GHz grade). Scan shift runs at 400 MHz in either.
if {[info exists ::env(FUNC_PERIOD)]} {
    set func_period $::env(FUNC_PERIOD)
} else {
    set func_period 943
}
if {$mode eq "shift"} {
    set clk_period 2500
} else {
    set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# stagger groups, shift only
if {$mode eq "shift"} {
    for {set group 0} {$group < 4} {incr group} {
        set first [expr {2 * $group + 1}]
        # Each stagger gate passes one clk edge in four, so its group clock is generated on the gate
        # output. Its rising edges are clk edges 2g+1, 2g+9 and so on (edge 1 is the rise at 0).
        create_generated_clock -name clk_group$group -source [get_ports clk] \
            -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
            [get_pins u_clock_control.u_stagger_$group.*/GCLK]
    }
}

# reg_clk and tck
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories
# The memory Liberty is typical only, so its arcs take 10% on either side in place of the 5%, and its
# setup checks 10% more.
set memory_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# crossings
if {$mode eq "shift"} {
    set clk_domain [get_clocks {clk clk_group*}]
} else {
    set clk_domain [get_clocks clk]
}
# The configuration snapshot and the register handshakes cross between clk and reg_clk through
# synchronizers, so each direction is held to one clk period whatever the tree latencies.
set_max_delay $func_period -ignore_clock_latency -from $clk_domain -to [get_clocks reg_clk]
set_false_path -hold -from $clk_domain -to [get_clocks reg_clk] ;# no hold check across a synchronizer
set_max_delay $func_period -ignore_clock_latency -from [get_clocks reg_clk] -to $clk_domain
set_false_path -hold -from [get_clocks reg_clk] -to $clk_domain ;# no hold check across a synchronizer

# The BIST start and BIST done cross between clk and tck through two-flop synchronizers, with the same bound.
set_max_delay $func_period -ignore_clock_latency -from $clk_domain -to [get_clocks tck]
set_false_path -hold -from $clk_domain -to [get_clocks tck] ;# no hold check across a synchronizer
set_max_delay $func_period -ignore_clock_latency -from [get_clocks tck] -to $clk_domain
set_false_path -hold -from [get_clocks tck] -to $clk_domain ;# no hold check across a synchronizer
