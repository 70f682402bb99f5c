include = "signoff/dsm_lane.limits.toml"
design = "designs/dsm_lane.json"
patience = 2

[files]
synth = "build/dsm_lane/synth/1_synth.v"
odb = "build/dsm_lane/final.odb"
gds = "build/dsm_lane/final.gds"

# COMMITTED VIEWS
# The top is built on these, so each must equal the view that this run's layout gives.
[[rebuilt]]
built = "build/dsm_lane/views/dsm_lane.lef"
committed = "views/dsm_lane/dsm_lane.lef"

[[rebuilt]]
built = "build/dsm_lane/views/dsm_lane_ss.lib"
committed = "views/dsm_lane/dsm_lane_ss.lib"

[[rebuilt]]
built = "build/dsm_lane/views/dsm_lane_tt.lib"
committed = "views/dsm_lane/dsm_lane_tt.lib"

[[rebuilt]]
built = "build/dsm_lane/views/dsm_lane_ff.lib"
committed = "views/dsm_lane/dsm_lane_ff.lib"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dsm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "every lane register is 16 bits wide and reads zero in the upper half of the 32-bit register bus"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every lane register is 16 bits wide, so the upper half of a register-bus write is ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_gearbox.core_run", "u_gearbox.core_up", "u_gearbox.read_binary[2]", "u_gearbox.read_gray", "u_gearbox.tx_run", "u_gearbox.write_binary[2]", "u_gearbox.write_gray"]
reason = "gearbox FIFO pointers in Gray code and the run and up flags of each side, each through a two-flop synchronizer; the top pointer bit is shared by the binary and Gray counts"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.first_stage"]
modes = ["func"]
reason = "the SerDes reset port is asynchronous and is synchronized on clk_tx"

[[crossing]]
scheme = "qualified"
from = ["u_gearbox.g_entry[*].word"]
to = ["u_gearbox.tx_data", "u_gearbox.word_rest"]
reason = "a FIFO word is read on clk_tx only after the write pointer that covers it has passed its synchronizer, and it is held until its read pointer has come back"

# Lane port budgets, derived from the top's clock plan in the constraints note
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.040, 0.660]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
