include = ["signoff/lookahead.limits.toml", "signoff/bumps.toml", "signoff/power_$workload.toml"]
name = "lookahead-$workload"
design = "design.json"
patience = 3

[vars]
final = "build/final"
workload = "func"

[files]
synth = "build/synth/lookahead.v"
def = "$final/lookahead.def"
gds = "$final/lookahead.gds"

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
patch = "tests/faults/divider_top_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/strength_from_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_before_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/band_overwrite.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_restart.patch"
fails = "bench"
