# The grid's bump feed points come from the floorplan stage. A whole run names them with
# -D power_sources=build/me_top/power_sources.toml; without that the entry names the limits again, which adds nothing.
include = ["signoff/me_top.limits.toml", "$power_sources"]
design = "$design"

[vars]
design = "design.json"
power_sources = "signoff/me_top.limits.toml"
engine_views = "build/me_engine/views"
engine_gds = "build/me_engine/6_final.gds"
top_build = "build/me_top"

[files]
synth = "$top_build/1_synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_top_shift.sdc"]

# port budgets for the modes that the specification leaves open: the functional ports keep their shares during
# shift, and the scan ports, which carry no function in func mode, keep a small share there
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "base_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 5]

# every port, clocks and resets too, is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "me_engine"
lef = "$engine_views/me_engine.lef"
gds = "$engine_gds"
lib = { slow = "$engine_views/me_engine_ss.lib", typical = "$engine_views/me_engine_tt.lib", fast = "$engine_views/me_engine_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched into its chains in the layout, ahead of the engine chains that the RTL already links"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode holds both synchronizers' clears off and their outputs inactive throughout shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.request_level*"]
reason = "the ring's access request level enters the core through u_layer_table.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_layer_table.acknowledge*"]
reason = "the core's acknowledge level returns to the ring through u_ring_ctrl.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.access_write*", "u_ring_ctrl.access_address*", "u_ring_ctrl.access_write_data*"]
reason = "the ring holds an access's kind, address and data from before its request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_layer_table.access_error*", "u_layer_table.access_read_data*"]
reason = "the core sets a response's status and data before its acknowledge rises and holds them until the next request"
