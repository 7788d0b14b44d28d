# Nias-PRC engine partition: limits from the specification.
kind = "block"
kit = "asap7"
cells = 48000                     # twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0                 # partition share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0     # per macro, for IR analysis

[[corner]]
name = "SS"                       # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"           # outline at 53% utilization, 1.5:1 (measured 21,685.7 at RTL freeze)
max = 21800
