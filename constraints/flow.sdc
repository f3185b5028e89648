set mode flow
source constraints/clocks.sdc

# Synthesis and layout take the functional clocks with test mode and scan enable free, so that the
# functional, capture and shift paths are all timed and repaired in one mode.

source constraints/ports.sdc

# test_mode is set before a test and then held, so a change of it is never timed. Both of its values
# stay live, unlike under case analysis.
set_false_path -from [get_ports test_mode]
