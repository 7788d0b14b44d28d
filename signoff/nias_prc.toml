include = "signoff/nias_prc.limits.toml"
design = "designs/nias_prc.json"
patience = 4

[files]
synth = "build/prc/synth/nias_prc.v"
def = "build/prc/6_final.def"
gds = "build/prc/6_final.gds"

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
sdc = ["constraints/nias_prc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nias_prc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "nias_engine"
lef = "build/engine/views/nias_engine.lef"
gds = "build/engine/6_final.gds"
lib = { slow = "build/engine/views/nias_engine_SS.lib", typical = "build/engine/views/nias_engine_TT.lib", fast = "build/engine/views/nias_engine_FF.lib" }

# The ports that the specification gives no budget (scan, the reverse
# signals of each interface) have at least the shortest one.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its domain; rst_n also into one on pclk for the APB side"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the second synchronizer stages take their scan input, and the resets are held inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.x_req"]
reason = "request of the four-phase configuration handshake, APB to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.x_ack", "u_cfg_core.x_reload"]
reason = "acknowledge and reload request of the configuration handshake, core to APB"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.x_write", "u_apb_regs.x_word", "u_apb_regs.x_wdata"]
reason = "held from a pclk cycle before x_req rises until x_ack is seen, and sampled by the core only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.answer_data", "u_cfg_core.x_err"]
reason = "held while x_ack is high, and sampled by the APB side only behind its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
