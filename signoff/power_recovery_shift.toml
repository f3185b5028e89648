# shift workload of release 2.1: scan bursts through the stagger at 2.5 ns
# The specification counts 0.2 mW for each memory in shift. Liberty already gives each memory more
# than that from its clock pin alone, so nothing is added.
[power]
mode = "shift"
corner = "SS"
workload = "+test=shift +period_ns=2.5 +shift_period_ns=2.5"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
