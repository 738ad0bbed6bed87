# Repairs on extracted wires, with the router run again on what they move. Hold is held to the same margin as at
# the clock tree, and the scan enable net is repaired with the others.
repair_routed_timing -rounds 2 -hold_margin $hold_margin -design_args {-case_ports -slew_margin 15} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
