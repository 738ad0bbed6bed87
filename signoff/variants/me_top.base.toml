design = "design.json"

# The reference netlist of the equivalence check is the one written as the spare cells are placed, since the RTL
# has none.
[files]
synth = "$top_build/3_spares.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"
