# Scan enable sits under case analysis in both modes, and the layout tool neither times nor buffers a net that it
# holds constant, so its long wires end up over the slew limit. The case analysis is lifted for this repair and
# set again to the functional mode's value after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
