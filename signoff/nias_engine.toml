include = "signoff/nias_engine.limits.toml"
design = "designs/nias_engine.json"

[files]
synth = "build/engine/synth/nias_engine.v"
def = "build/engine/6_final.def"
gds = "build/engine/6_final.gds"

# Every corner times the yield-approved cells only.
[[corner]]
name = "SS"
lib = ["build/libs/SS/*.lib"]
[[corner]]
name = "TT"
lib = ["build/libs/TT/*.lib"]
[[corner]]
name = "FF"
lib = ["build/libs/FF/*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/nias_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nias_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Every port is registered on both sides of the boundary, and each side
# has half a period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs are driven low by a spare buffer until a metal-only change gives them a signal"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs meet a spare buffer with an open output until a metal-only change uses them"
