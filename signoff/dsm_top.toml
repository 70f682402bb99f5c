include = "signoff/dsm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dsm_top/synth/1_synth.v"
odb = "build/dsm_top/final.odb"
gds = "build/dsm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "dsm_lane"
lef = "views/dsm_lane/dsm_lane.lef"
gds = "build/dsm_lane/final.gds"
lib = { slow = "views/dsm_lane/dsm_lane_ss.lib", typical = "views/dsm_lane/dsm_lane_tt.lib", fast = "views/dsm_lane/dsm_lane_ff.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bits are both zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "registers are 32-bit and word aligned, and every write writes the whole word, so the byte address bits and the write strobes are ignored as the interface note states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset port is asynchronous and is synchronized on clk_core"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_reset_sync.first_stage"]
modes = ["func"]
reason = "the cfg reset port is asynchronous and is synchronized on clk_core, where the clk_cfg domain reset is formed"

[[crossing]]
scheme = "other"
from = ["tx*_rst_n"]
to = ["u_lane*.tx_rst_n"]
reason = "each SerDes reset goes straight to its lane, which synchronizes it on clk_tx; the lane's own run checks that synchronizer"

[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_rdata[16]", "u_lane*.cfg_rdata[17]", "u_lane*.cfg_rdata[18]", "u_lane*.cfg_rdata[19]", "u_lane*.cfg_rdata[20]", "u_lane*.cfg_rdata[21]", "u_lane*.cfg_rdata[22]", "u_lane*.cfg_rdata[23]", "u_lane*.cfg_rdata[24]", "u_lane*.cfg_rdata[25]", "u_lane*.cfg_rdata[26]", "u_lane*.cfg_rdata[27]", "u_lane*.cfg_rdata[28]", "u_lane*.cfg_rdata[29]", "u_lane*.cfg_rdata[30]", "u_lane*.cfg_rdata[31]"]
to = ["u_register_bridge.lane_rdata"]
reason = "the upper 16 bits of a lane's read data are tied to zero inside the lane, so its view gives them no clock"

# POWER
# The SRAMs' own power is counted as the specification gives it for IR analysis. The supply
# enters over the top's M9 straps, which are its block pins.
[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_128x64 = 2.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# In shift mode the lanes' views time their clk_tx side against the clk_tx pins, whose clock
# stands for scan_clk, which clocks those registers through each lane's mux.
[[timing.clock]]
name = "clk_tx*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.056]

# In this mode scan_en is held low, so the chains carry nothing and the tester holds the scan
# inputs static. The ports keep a 100 ps budget, which keeps them timed without asking a
# reach that the mode never uses. Lane 7's chain head lies over 500 um from the west edge,
# which no 450 ps budget reaches in one clk_core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift mode every register captures its scan input, and the tester changes the functional
# inputs no earlier than 500 ps after scan_clk.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.5, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.5, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
