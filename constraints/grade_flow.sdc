set mode flow
source constraints/clocks.sdc

# Synthesis and layout of the 1.2 GHz grade take the functional clocks with test mode and scan enable
# free, as the 1.06 GHz flow does, so that the functional, capture and shift paths are timed and repaired
# in one mode. Unlike that flow, the register port is timed only as the sign-off modes time it: on reg_clk
# into the reg_clk registers (func and bist) and on clk into the registers that the first group clock
# takes over in test mode (capture and shift).

set resets_at_clock_edge 1
source constraints/ports.sdc

# test_mode is set before a test and then held, so a change of it is never timed. Both of its values
# stay live, unlike under case analysis.
set_false_path -from [get_ports test_mode]

# register port on reg_clk, as in func and bist, beside the clk budget of capture and shift that
# ports.sdc gives in this mode
set_input_delay {*}$at_reg_clk -max 2000 -add_delay $register_inputs
set_input_delay {*}$at_reg_clk -min 0 -add_delay $register_inputs
set_output_delay {*}$at_reg_clk -max 2000 -add_delay $register_outputs
set_output_delay {*}$at_reg_clk -min 0 -add_delay $register_outputs

# With both clocks on the register flops, a port delay on one clock would also reach the registers on the
# other, through the clock mux that test mode sets. No sign-off mode has such a path: in func and bist the
# port and its registers are on reg_clk, and in capture and shift both are on clk.
set_false_path -from [get_clocks clk] -through $register_inputs -to [get_clocks reg_clk] ;# port on clk, flop on reg_clk: no mode
set_false_path -from [get_clocks reg_clk] -through $register_inputs -to [get_clocks clk] ;# port on reg_clk, flop on clk: no mode
set_false_path -from [get_clocks reg_clk] -through $register_outputs -to [get_clocks clk] ;# flop on reg_clk, port on clk: no mode
set_false_path -from [get_clocks clk] -through $register_outputs -to [get_clocks reg_clk] ;# flop on clk, port on reg_clk: no mode

# Capture and shift hold reg_rst_n and rst_n at 1, and func and bist bound rst_n only into the registers
# and the three stream handshakes that it gates, so no sign-off mode times reg_rst_n on clk or rst_n
# into another output. The flow's zero delay on rst_n and trst_n stays for their bound into the
# registers, counted from the clock edge (resets_at_clock_edge).
set_false_path -from [get_clocks clk] -through [get_ports reg_rst_n] ;# reg_rst_n on clk: no mode
set reset_other_outputs {}
foreach port [all_outputs] {
    if {[get_name $port] ni {cur_tready ref_tready out_tvalid}} {
        lappend reset_other_outputs $port
    }
}
set_false_path -through [get_ports rst_n] -to $reset_other_outputs ;# rst_n into another output: no mode

# Func and bist hold scan_en at 0, and in shift the register flops run on clk, so no mode times the
# scan pins into a reg_clk register.
set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_in*}] -to [get_clocks reg_clk] ;# scan pins into reg_clk: no mode
