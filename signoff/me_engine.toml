# Each revision names its design, files and frozen parts in signoff/variants: the base (release 1.2's layout) by
# default, the metal revision with -D variant=metal.
include = ["signoff/me_engine.limits.toml", "signoff/variants/me_engine.$variant.toml"]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/me_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_engine.sdc"]

# port budgets
# Scan ports carry nothing in functional mode, so the top keeps only 10% of the period on them there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top's spine hop takes at most 75% of the period, and on inputs at least 5% at the fast corner, which leaves the
# engine 25% between pin and register.
[[timing.port]]
name = "*"
input_pct = [5, 75]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
reason = "scan flops replace the plain ones after the floorplan and are chained by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset synchronizer of its own; test_mode acts in the top's synchronizers and reaches the engine only so that its port list matches the top's"

# The share of the block's placed cells, taps and fill apart: the block (eight engines and the top) is held to 420,000
# cells of the function, of which 45,600 an engine and 55,200 the top, and the spare cells come on top, 472 an engine
# and 531 at the top (specification, sections "Cell and power recovery" and "Spare cells").
[[goal]]
figure = "placed_cells"
max = 46072
