include = ["signoff/lookahead.limits.toml", "signoff/bumps.toml", "signoff/power_$workload.toml"]
name = "lookahead-release14-$workload"
design = "eco/release14_design.json"
patience = 3

[vars]
final = "build/v1.4/final"
workload = "func"

[files]
synth = "build/v1.4/synth/lookahead.v"
def = "$final/lookahead.def"
gds = "$final/lookahead.gds"

[frozen]
start = "build/v2.1/final/lookahead.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a new layout of the release 1.3 function with the interface fixes, in the outline and pins of release 1.3, which its floorplan takes; release 2.1's layout, built by make from the same outline and pins and held to them by the sign-offs of releases 2.0 and 2.1, stands for release 1.3, whose layout is no longer built"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

[[fault]]
patch = "build/v1.4/faults/divider_top_bit.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/strength_from_register.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/clear_before_read.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/band_overwrite.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/bist_restart.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/limit_from_register.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/limit_from_slot.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/limit_writes_strength.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/limit_not_frozen.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_from_word.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_on_load.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_cleared_by_eos.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/capability_version.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_status_bit.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/flag_skid_mark.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/stray_reference_beat.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/crossing_take_in_reset.patch"
fails = "bench"

[[fault]]
patch = "build/v1.4/faults/bist_results_cleared.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["out_tdata[27]", "out_tdata[28]", "out_tdata[29]", "out_tdata[30]", "out_tdata[31]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the output word's bits 31 to 27 and read data bits 31 to 25 are zero by the interface, since no field reaches them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits 15 to 9 and 31 to 25 fall in no register field of the interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.snapshot_request", "u_register_port.snapshot_ack", "u_register_port.cross_request", "u_register_port.cross_ack", "u_tap_controller.bist_start", "u_memory_bist.bist_done"]
reason = "handshake levels and the BIST start and done, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.frame_width", "u_register_port.frame_height", "u_register_port.refresh_column", "u_register_port.refresh_enable", "u_register_port.strength", "u_register_port.offset_limit"]
reason = "the configuration is held by the reg_clk side while the snapshot request is open, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.cross_command"]
reason = "the CONTROL command is held by the reg_clk side while its request is high, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.status_holding"]
reason = "the status is held by the clk side from its acknowledge until the request drops, and read on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.bist_fail", "u_memory_bist.fail_address_long", "u_memory_bist.fail_address_short"]
reason = "the TAP captures the BIST results only when its synchronized done is 1; a reset of clk drops done and leaves them, and only a start, which clk takes within three clk cycles of the Update-DR of BIST_CONTROL, clears them, at least ten tck edges before the next BIST_STATUS capture, by which the TAP's synchronized done is 0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted synchronously to clk by the chip and timed from its pin into every register and into the stream handshakes that it gates, so that no port takes a transfer in reset; the logic takes it through the reset synchronizer, whose release passes two flops"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, with tck running or stopped; the TAP flops take it on their asynchronous reset pins, and the BIST start that leaves the TAP is synchronized into clk"
