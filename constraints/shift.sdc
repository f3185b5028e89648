set mode shift
source constraints/clocks.sdc

# scan shift
# Test mode selects the group clock for the register flops and bypasses the reset synchronizers. Scan enable
# stays free and is timed at its port, so that the change from shift to capture is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
