design = "design.json"

# The ECO changes no logic, so the base revision's reference netlist stays the reference of the equivalence check.
[files]
synth = "$base_build/3_spares.v"
def = "$eco_build/6_final.def"
gds = "$eco_build/6_final.gds"

# Against the base revision's routed layout, the clock trees, the logic and the outline stay as they were. Pins are
# not held, since the result pins move to the east edge.
[frozen]
start = "$base_build/6_final.def"
keep = ["clock_tree", "logic", "outline"]
