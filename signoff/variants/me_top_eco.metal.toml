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

# This configuration's layout (files.def) is the pin revision's routed DEF itself, so it is frozen, as the pin
# revision is, against the base revision's routed layout: the clock trees, the logic and the outline stay as they
# were, and the disturbance goals count against the base. The sign-off command refuses a start that is the final
# layout itself.
[frozen]
start = "$base_build/6_final.def"
keep = ["clock_tree", "logic", "outline"]
