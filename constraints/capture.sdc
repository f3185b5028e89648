set mode capture
source constraints/clocks.sdc

# scan capture
# Test mode selects the group clock for the register flops and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture is the cycle with scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
