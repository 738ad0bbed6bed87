# Repairs on extracted wires, with the router run again on what they move. Hold is held to the same margin as at
# the clock tree. The scan enable is timed as a plain net meanwhile, as in the repair hook, so that its slew is
# repaired too.
unset_case_analysis [get_ports scan_en]
with_hold_cells {
    repair_routed_timing -rounds 2 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
set_case_analysis 0 [get_ports scan_en]
