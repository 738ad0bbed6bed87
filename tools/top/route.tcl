# Repairs on extracted wires, with the router run again on what they move. Hold is held to the same margin as at
# the clock tree. Scan enable and test mode are timed as plain nets meanwhile, so that the slews of their long
# trees to the eight engines are repaired too; at the top both stand under case analysis in every mode.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_routed_timing -rounds 2 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_case_analysis 0 $held

# The sign-off command reads the hold of the predictor inputs at FF about 6 ps worse than this session, and their
# setup at SS about 9 ps better (run C1: pred_data[23] +0.8 ps hold here, -5.0 ps there; +22.4 ps setup here,
# +31.7 ps there), so the repair above left them short of hold and stopped against setup. One more round repairs
# their hold with that allowance on their own input budgets, which are then set back; it may take setup slack that
# this session reads as short, and its setup repair aims no higher than the allowance below it.
set pred_hold_allowance 7
set pred_inputs [get_ports -filter "direction == input" pred_*]
set_input_delay {*}$::core_arrival -min [expr {-$pred_hold_allowance}] $pred_inputs
repair_routed_timing -rounds 1 -hold_margin 0 -setup_margin [expr {-$pred_hold_allowance}] \
    -hold_args {-allow_setup_violations} -skip_design \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_input_delay {*}$::core_arrival -min 0 $pred_inputs
