# The base top with the engine of the metal revision: the top's netlist, layout and reference netlist are the base's,
# its stream merges the changed engine's, and its design reads the patched sources. Run with
# -D engine_views=build/me_engine_metal/views -D engine_gds=build/me_engine_metal/6_final.gds
# -D engine_report=build/signoff/me_engine_metal/report.json.
name = "me_top_metal"
design = "build/me_engine_metal/design.json"

[files]
synth = "$top_build/3_spares.v"
def = "$top_build/6_final.def"
gds = "build/me_top_metal/6_final.gds"

# No [frozen]: this configuration's layout (files.def) is the base revision's routed DEF itself, so the top's cells,
# connections, places, wires, pins and outline are the base's by construction, and the sign-off command refuses a
# start that is the final layout itself. Only the stream differs, which merges the changed engine's.
