include = "signoff/match_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/match_engine/1_synth.v"
odb   = "build/match_engine/6_final.odb"
gds   = "build/match_engine/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/match_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/match_engine.shift.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "match_tile"
lef  = "build/match_tile/match_tile.lef"
gds  = "build/match_tile/6_final.gds"
lib  = { slow = "build/match_tile/match_tile.ss.lib", fast = "build/match_tile/match_tile.ff.lib", typical = "build/match_tile/match_tile.tt.lib" }

# Scan ports sit beside the stream ports on the south edge and take their
# budget in func; in shift every port keeps its functional budget against the
# 10 ns clocks, and the scan ports get that of the APB ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Every register field lies in bits 15 to 0 (interface, registers)
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "register bits 31 to 16 read as 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "register bits 31 to 16 are ignored on writes"

# Asynchronous inputs of the specification
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is synchronized in its own domain and in the other"

# Crossings between pclk and clk (specification, crossings)
[[crossing]]
scheme = "synchroniser"
from   = ["abort_toggle_reg", "flush_toggle_reg", "start_toggle_reg", "u_clock_crossing.acknowledge_reg", "u_clock_crossing.request_reg"]
reason = "command toggles and the status handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["cfg_width_m1[*]_reg", "cfg_scale[*]_reg", "cfg_positions[*]_reg"]
reason = "frame configuration, held stable from START until BUSY falls and copied when the synchronized start toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_clock_crossing.held_status[*]_reg"]
reason = "status snapshot, held while a request is in flight and loaded on the synchronized request toggle"
