# The grid's bump feed points come from the base revision's floorplan stage, which the ECO keeps. A whole run names
# them with -D power_sources=build/me_top/power_sources.toml; without that the entry names the limits again. The metal
# revision (-D variant=metal) takes the changed engine into this revision's top, whose layout it leaves as it is
# (signoff/variants).
include = ["signoff/me_top_eco.limits.toml", "$power_sources", "signoff/variants/me_top_eco.$variant.toml"]
# The top is read flat with eight engine layouts in its GDS, so its tools get three times their usual time.
patience = 3

[vars]
variant = "base"
power_sources = "signoff/me_top_eco.limits.toml"
engine_views = "build/me_engine/views"
engine_gds = "build/me_engine/6_final.gds"
engine_report = "build/signoff/me_engine/report.json"
base_build = "build/me_top"
eco_build = "build/me_top_eco"

[[mode]]
name = "func"
sdc = ["constraints/me_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_top_eco_shift.sdc"]

# At most 4% of the 45,318 instances of the base revision's routed top in release 1.2 (run T17, counted by the
# project's disturbance check, spare cells included) may be added, resized or moved, 1,812 cells, and a cell that is
# both resized and moved counts twice in their sum.
[[goal]]
figure = "cells_added"
max = 1812

[[goal]]
figure = "cells_resized"
max = 1812

[[goal]]
figure = "cells_moved"
max = 1812

[[goal]]
figure = "cells_disturbed"
value = "cells_added + cells_resized + cells_moved"
max = 1812

# port budgets for the modes that the specification leaves open: the functional ports keep the base revision's
# shares during shift, and the scan ports, which carry no function in func mode, keep a small share there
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
report = "$engine_report"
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

[[allow]]
what = "unread_input"
names = [
  "base_data[88]", "base_data[89]", "base_data[90]", "base_data[91]", "base_data[92]", "base_data[93]", "base_data[94]", "base_data[95]",
  "base_data[96]", "base_data[97]", "base_data[98]", "base_data[99]", "base_data[100]", "base_data[101]", "base_data[102]", "base_data[103]",
  "base_data[104]", "base_data[105]", "base_data[106]", "base_data[107]", "base_data[108]", "base_data[109]", "base_data[110]", "base_data[111]",
  "base_data[112]", "base_data[113]", "base_data[114]", "base_data[115]", "base_data[116]", "base_data[117]", "base_data[118]", "base_data[119]",
  "base_data[120]", "base_data[121]", "base_data[122]", "base_data[123]", "base_data[124]", "base_data[125]", "base_data[126]", "base_data[127]",
  "pred_data[56]", "pred_data[57]", "pred_data[58]", "pred_data[59]", "pred_data[60]", "pred_data[61]", "pred_data[62]", "pred_data[63]",
  "pred_data[64]", "pred_data[65]", "pred_data[66]", "pred_data[67]", "pred_data[68]", "pred_data[69]", "pred_data[70]", "pred_data[71]",
  "pred_data[72]", "pred_data[73]", "pred_data[74]", "pred_data[75]", "pred_data[76]", "pred_data[77]", "pred_data[78]", "pred_data[79]",
  "pred_data[80]", "pred_data[81]", "pred_data[82]", "pred_data[83]", "pred_data[84]", "pred_data[85]", "pred_data[86]", "pred_data[87]",
  "pred_data[88]", "pred_data[89]", "pred_data[90]", "pred_data[91]", "pred_data[92]", "pred_data[93]", "pred_data[94]", "pred_data[95]"
]
reason = "the interface leaves bytes 11 to 15 of a base-layer beat and predictor bits 95 to 56 unused, and the RTL reads neither"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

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
reason = "the ring reads a response's status and data only after its synchronizer has seen the acknowledge, which the core raises on the edge that loads them, and the path is bounded to one core period"
