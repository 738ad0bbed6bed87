# Scan enable sits under case analysis in both modes, and the layout tool buffers such a net only when asked. Its
# slew is held 15% under the limit, since the estimates read the long enable wires faster than extraction does.
repair_design -case_ports -slew_margin 15
