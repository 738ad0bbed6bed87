# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode
# scan shift holds the scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
# scan shift holds the scan enable and test mode on
set_case_analysis 1 [get_ports test_mode]

# port shares
# The revision changes only the functional budgets, so shift keeps the base revision's shares.
set fill_share 0.45
set result_share 0.45
source [file join [file dirname [info script]] me_top_eco_ports.sdc]

# scan ports
set_input_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max [expr {0.50 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_arrival -min 0 $ring_scan_in
set_output_delay {*}$ring_arrival -max [expr {0.50 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_arrival -min 0 $ring_scan_out
