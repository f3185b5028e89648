set mode func
source constraints/clocks.sdc

# functional mode
# Scan and test are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
