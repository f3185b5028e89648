set mode bist
source constraints/clocks.sdc

# memory BIST
# BIST runs with test mode off, from the TAP, on the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
