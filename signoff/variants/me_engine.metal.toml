# The metal revision: the change of function in eco/metal, made on the base's routed engine with spare cells, wires
# and vias alone. Its design reads the patched RTL, reference model and bench. The reference netlist is the base's
# (synthesis with scan flops and spare cells) with the same edit, so that every register of the base stays matched,
# and the rtl check compares the layout with the patched RTL.
name = "me_engine_metal"
design = "build/me_engine_metal/me_engine.json"

[files]
synth = "build/me_engine_metal/1_synth.v"
def = "build/me_engine_metal/6_final.def"
gds = "build/me_engine_metal/6_final.gds"

# Against the base's routed engine: the same cells in the same places, fill included, the same clock tree, pins,
# pin order and outline.
[frozen]
start = "build/me_engine/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
