design = "designs/me_engine.json"

[files]
synth = "build/me_engine/3_spares.v"
def = "build/me_engine/6_final.def"
gds = "build/me_engine/6_final.gds"
