# shift workload: scan bursts through the stagger at 2.5 ns
[power]
mode = "shift"
corner = "SS"
workload = "test=shift +shift_period_ns=2.5"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
