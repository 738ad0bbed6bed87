# Repairs on extracted wires, with the router run again on what they move. Hold is held to the same margin as at
# the clock tree. Scan enable and test mode are timed as plain nets meanwhile, so that the slews of their long
# trees to the eight engines are repaired too; at the top both stand under case analysis in every mode.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_routed_timing -rounds 2 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_case_analysis 0 $held
