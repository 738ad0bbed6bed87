# Scan enable sits under case analysis in both modes, and the layout tool buffers such a net only when asked.
repair_design -case_ports
