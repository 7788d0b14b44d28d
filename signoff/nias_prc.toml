include = ["signoff/nias_prc.limits.toml", "$power_sources"]
design = "designs/nias_prc.json"
patience = 4

[files]
synth = "build/prc/synth/nias_prc.v"
def = "build/top/eco/6_final.def"
gds = "build/top/eco/6_final.gds"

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
scheme = "other"
from = ["presetn"]
to = ["u_apb_regs.*"]
modes = ["func"]
reason = "the APB slave takes the raw pin as a synchronous reset beside its synchronizer's output and gates pready with it, so that no access starts or completes while presetn is low; a fall near a pclk edge can leave some registers unreset for that edge, and for a pulse of the interface's minimum low time (one pclk period plus the flops' setup and hold time) the synchronizer resets them all one or two edges later; the testbench's APB reset cases check the port"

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "shift-only data: in func mode scan_en holds the first flop of every chain on its functional input, and the SDC takes the scan ports out of this mode"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["re_tag[18]", "re_tag[19]", "re_tag[20]", "re_tag[21]", "re_tag[22]", "re_tag[23]", "re_tag[24]", "re_tag[25]", "re_tag[26]", "re_tag[27]", "re_tag[28]", "re_tag[29]", "re_tag[30]", "re_tag[31]"]
reason = "reserved bits of the ingress tag, which the interface document says are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[31]"]
reason = "no register has a bit 31 (the widest, the seeds, have 31 bits)"

# POWER
# Feed points every 2 um along the M9 straps under each pad of the top
# grid's 40 um bump checkerboard. The grid script writes them with the
# floorplan, make puts them under [power] in build/top/power_sources.toml,
# and the include above reads that file. CI builds no top floorplan and runs
# no check that reads them, so it gives /dev/null in their place.
[vars]
power_sources = "build/top/power_sources.toml"
