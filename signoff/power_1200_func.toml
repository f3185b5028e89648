# functional workload of the 1.2 GHz grade: full search on high-motion frames, clk at 833 ps
# The specification counts each memory at 4 mW (2048x39), 5 mW (256x256) and 3 mW (256x128) at 1.06 GHz,
# which scale with the clock to 4.53, 5.66 and 3.40 mW at 1.2 GHz. Liberty gave each 2.98 mW at 943 ps in
# this workload (internal 2.85 mW, leakage 0.13 mW); its internal part scales with the clock to 3.23 mW,
# so each memory gives 3.36 mW and only the difference is added.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
macro_mw.fakeram7_2048x39 = 1.17
macro_mw.fakeram7_256x256 = 2.30
macro_mw.fakeram_256x128 = 0.04
