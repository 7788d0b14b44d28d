# Nias-PRC top level: limits from the specification.
kind = "block"
kit = "asap7"
cells = 28000                     # twice the estimate of 14,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                 # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["re_valid", "re_data", "re_tag"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["desc_valid", "desc_data"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["llr_valid", "llr_data", "llr_tag"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_ingress_stall_cycles"   # FIGURE ingress_stall_cycles, workload run
max = 0

[[goal]]
figure = "bench_ingress_beats"          # FIGURE ingress_beats, workload run
min = 8192

[[goal]]
figure = "die_area_um2"           # six partitions in two rows, channels at most 12 um (measured 152,614 at RTL freeze)
max = 153400
