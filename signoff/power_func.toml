# functional workload: full search on high-motion frames
# The specification counts each memory at 4 mW (2048x39), 5 mW (256x256) and 3 mW (256x128) at the slow
# corner. Liberty already gives each 2.98 mW in this workload (internal 2.85 mW and leakage 0.13 mW,
# run signoff-full2), so only the difference is added.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
macro_mw.fakeram7_2048x39 = 1.02
macro_mw.fakeram7_256x256 = 2.02
macro_mw.fakeram_256x128 = 0.02
