# Repairs on extracted wires, with the router run again on what they move. Hold is held to the same margin as at
# the clock tree. Scan enable and test mode are timed as plain nets meanwhile, so that the slews of their long
# trees to the eight engines are repaired too; at the top both stand under case analysis in every mode.
#
# First the routed tree is evened out by the layout tool, so that the repairs see its spread as that tool reads it
# (run T14: 26.9 ps when the round is kept, 36 to 44 ps on sign-off's extraction when it is undone). Sign-off's
# extraction reads the routed tree later in the east than in the west, which this tool's does not see; the final
# stage evens that out on sign-off's extraction (flow/top/even_eco.tcl).
repair_clock_tree -max_skew 20 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_routed_timing -rounds 2 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_case_analysis 0 $held

# This session's extraction reads the hold of the predictor inputs at FF about 10 ps better than sign-off's (run
# T14), so the repair above may leave them short of hold. One more round repairs their hold with an allowance on
# their own input budgets, which are then set back; it may take setup slack down to the allowance, and is undone
# where it breaks setup. The last repair on sign-off's extraction (flow/top/hold_eco.tcl) takes what is left.
set pred_hold_allowance 7
set pred_inputs [get_ports -filter "direction == input" pred_*]
set_input_delay {*}$::core_arrival -min [expr {-$pred_hold_allowance}] $pred_inputs
repair_routed_timing -rounds 1 -hold_margin 0 -setup_margin [expr {-$pred_hold_allowance}] \
    -hold_args {-allow_setup_violations} -skip_design \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_input_delay {*}$::core_arrival -min 0 $pred_inputs
