include = "signoff/nias_engine.limits.toml"
design = "build/eco/engine_trial/design.json"

[files]
synth = "build/eco/engine_trial/synth/nias_engine.v"
def = "build/eco/engine_trial/6_final.def"
gds = "build/eco/engine_trial/6_final.gds"

# A metal-only change: the cells, fill, pins, outline and M1 of the
# released partition stay. The nets listed under except have new pin vias
# (V1), whose landing pads sign-off counts on M1; every pin is reached
# through V1, and the stage's own report shows no M1 wire changed.
[frozen]
start = "build/engine/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M1"]
except = ["_10176_", "_12661_", "eco_trial_or", "eco_trial_or_n", "net1103", "net1760", "spare_g7_lo"]
reason = "pin vias of the pins that the edit list connects or frees"

# TARGETS
# No cell is added, removed, resized or moved, and only the nets of the
# edit list are routed again (eleven touched, one removed).
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 12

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
