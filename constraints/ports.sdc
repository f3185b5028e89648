# drivers and loads of the neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]
set at_tck [at_mean_arrival tck]
set test_budget [expr {0.4 * $clk_period}]

# stream ports
set stream_inputs [get_ports {cur_tdata* cur_tvalid cur_tlast cur_tuser ref_tdata* ref_tvalid ref_tlast ref_tuser out_tready}]
set stream_outputs [get_ports {cur_tready ref_tready out_tdata* out_tvalid out_tlast}]
if {$mode eq "shift"} {
    set stream_input_budget $test_budget
    set stream_output_budget $test_budget
} else {
    set stream_input_budget 380
    set stream_output_budget 425
}
set_input_delay {*}$at_clk -max $stream_input_budget $stream_inputs
set_input_delay {*}$at_clk -min 0 $stream_inputs
set_output_delay {*}$at_clk -max $stream_output_budget $stream_outputs
set_output_delay {*}$at_clk -min 0 $stream_outputs

# register port
# In capture and shift the register flops run on the first group clock, so the port is held to clk
# there. The flow times it the same way, which is tighter than 2.0 ns on reg_clk. reg_rst_n takes the
# same budget as the other register port inputs.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
if {$mode in {func bist}} {
    set_input_delay {*}$at_reg_clk -max 2000 $register_inputs
    set_input_delay {*}$at_reg_clk -min 0 $register_inputs
    set_output_delay {*}$at_reg_clk -max 2000 $register_outputs
    set_output_delay {*}$at_reg_clk -min 0 $register_outputs
} else {
    set_input_delay {*}$at_clk -max $test_budget $register_inputs
    set_input_delay {*}$at_clk -min 0 $register_inputs
    set_output_delay {*}$at_clk -max $test_budget $register_outputs
    set_output_delay {*}$at_clk -min 0 $register_outputs
}

# test access port
set tap_budget [expr {0.4 * 20000}]
set_input_delay {*}$at_tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max $tap_budget [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# scan pins
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$at_clk -max $test_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $test_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# resets of clk and tck
# In normal operation rst_n and trst_n reach the flops' asynchronous resets and are released through
# two-flop synchronizers (the TAP's reset acts at once), so their paths into registers are held to one
# clk period and have no hold check. The flow times them the same way.
if {$mode in {func bist flow}} {
    set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n trst_n}] -to [all_registers]
    set_false_path -hold -from [get_ports {rst_n trst_n}] -to [all_registers] ;# asynchronous, no hold check

    # The chip asserts rst_n synchronously to clk, at most 150 ps after the edge, and the stream
    # handshakes that it gates must then fall within the same cycle, by the output budget.
    set reset_input_budget 150
    set reset_gated_outputs [get_ports {cur_tready ref_tready out_tvalid}]
    set_max_delay [expr {$func_period - $reset_input_budget}] -ignore_clock_latency -from [get_ports rst_n] \
        -to $reset_gated_outputs
    # The fall reaches the neighbors after the edge that launched rst_n, as any output's change does, and
    # only the flow gives rst_n a clock, at the edge rather than at the registers' mean arrival.
    set_false_path -hold -from [get_ports rst_n] -to $reset_gated_outputs ;# no hold check of the chip's reset
    if {$mode eq "flow"} {
        # The flow gives both resets a zero delay, so that the reset gating of the stream handshakes
        # is timed and every input has a delay. The 1.2 GHz grade's flow sets resets_at_clock_edge to
        # count that delay from the clock edge, as func and bist do, and not from the registers' mean
        # clock arrival, which made the flow's bound 290 ps tighter than the sign-off's.
        if {[info exists resets_at_clock_edge]} {
            set_input_delay -clock clk 0 [get_ports rst_n]
            set_input_delay -clock tck 0 [get_ports trst_n]
        } else {
            set_input_delay {*}$at_clk 0 [get_ports rst_n]
            set_input_delay {*}$at_tck 0 [get_ports trst_n]
        }
    }
} else {
    # The tester holds rst_n and reg_rst_n high through capture and shift, so their pins, which
    # bypass the synchronizers in test mode, never switch there.
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
    set_input_delay {*}$at_tck -max $tap_budget [get_ports trst_n]
    set_input_delay {*}$at_tck -min 0 [get_ports trst_n]
}
