# functional workload of the 1.2 GHz grade: full search on high-motion frames, clk at 833 ps
# The specification counts each memory at 4 mW (2048x39), 5 mW (256x256) and 3 mW (256x128) at 1.06 GHz,
# which scale with the clock to 4.53, 5.66 and 3.40 mW at 1.2 GHz. Liberty gives each memory 3.43 mW in
# this workload at 833 ps (run 12), so only the difference is added, and nothing for the 256x128, whose
# Liberty figure is already above its share.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
macro_mw.fakeram7_2048x39 = 1.10
macro_mw.fakeram7_256x256 = 2.23
