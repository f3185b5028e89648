kind = "block"
kit = "asap7"

# twice the planned 48,000 cells, as a ceiling
cells = 96000

# 3% per rail at 1.25 times the workload's power is 2.4% at the measured power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs, one clk period of the 1.2 GHz grade
[timing]
max_delay_ns = 0.833

# periods, clk at 1.2 GHz, scan shift still at 400 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "capture"]
period_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 2.5

# stagger group clocks, each on every fourth shift edge
[[timing.clock]]
name = ["clk_group*"]
modes = ["shift"]
period_ns = 10.0
optional = true

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist", "capture", "shift"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "capture", "shift"]
period_ns = 20.0

# uncertainty, hold then setup
[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "capture", "shift"]
uncertainty_ns = [0.008, 0.028]

# stream ports, west inputs and east output
# the neighbors' own delays, which do not shrink with the period
[[timing.port]]
name = ["cur_*", "ref_*", "out_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# test access port and scan pins, 40% of their clock
[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo"]
modes = ["func", "bist", "capture", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in the test modes
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighboring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# search throughput, 600 cycles a block with four lanes, scaled by the lane count
[[goal]]
figure = "block_lane_cycles"
value = "bench_block_cycles * bench_lanes"
max = 2400

# propagation throughput, a block a frame
[[goal]]
figure = "bench_propagate_cycles"
max = 8

# the outline of the 1.06 GHz releases, so that either grade takes the same place in the chip
# outline at 53% standard-cell utilization, from the frozen design's routed cells
# The memories take 28,949 um2 and the routed cells with taps 9,290 um2, so the core is
# 28,949 + 9,290 / 0.53 = 46,480 um2 (243.9 x 190.6 um at aspect 1.28), and the die adds 2.16 um a side.
[[goal]]
figure = "die_area_um2"
max = 48400

# functional power of the 1.2 GHz grade at SS, 10% below release 2.0 in the logic's own share
# Release 2.0 read 84.29 mW. The twelve memories take 52.25 mW of it at the specification's figures
# scaled to 1.2 GHz (4.53 mW for each 2048x39 and 5.66 mW for each 256x256) and at the Liberty figure of
# each 256x128 (3.43 mW, above its scaled 3.40 mW), so the logic took 32.04 mW. The memories keep those
# figures, and 52.25 + 0.9 x 32.04 = 81.09 mW. The shift workload's figure lies far below this bound.
[[goal]]
figure = "power_mw"
max = 81.0
