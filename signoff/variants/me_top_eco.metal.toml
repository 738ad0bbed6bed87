# The pin revision's top with the engine of the metal revision: the top's netlist, layout and reference netlist are
# the pin revision's, its stream merges the changed engine's, and its design reads the patched sources. Run with
# -D engine_views=build/me_engine_metal/views -D engine_gds=build/me_engine_metal/6_final.gds
# -D engine_report=build/signoff/me_engine_metal/report.json.
name = "me_top_eco_metal"
design = "build/me_engine_metal/design.json"

[files]
synth = "$base_build/3_spares.v"
def = "$eco_build/6_final.def"
gds = "build/me_top_eco_metal/6_final.gds"

# The pin revision's own layout stays as it is: every cell, connection, place and wire, and the clock tree, pins and
# outline.
[frozen]
start = "$eco_build/6_final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
