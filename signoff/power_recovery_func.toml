# functional workload of release 2.1: full search on high-motion frames, clk at 833 ps
# The memories count as in the limits of this release: 4.53 mW each 2048x39 and 5.66 mW each 256x256 (the
# specification's figures scaled to 1.2 GHz) and 3.43 mW each 256x128. Liberty gives every memory 3.354 mW
# in this workload at 833 ps (run 14), so the difference is added, rounded up.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
macro_mw.fakeram7_2048x39 = 1.18
macro_mw.fakeram7_256x256 = 2.31
macro_mw.fakeram_256x128 = 0.08
