set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# window and macroblock fill, west edge
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core_arrival -max [expr {$fill_share * $core_period}] $fill_inputs
set_input_delay {*}$core_arrival -min 0 $fill_inputs
set_output_delay {*}$core_arrival -max [expr {$fill_share * $core_period}] [get_ports fill_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports fill_ready]

# base-layer blocks, west edge
set base_inputs [get_ports -filter "direction == input" base_*]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $base_inputs
set_input_delay {*}$core_arrival -min 0 $base_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] [get_ports base_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports base_ready]

# predictors, north edge
set pred_inputs [get_ports -filter "direction == input" pred_*]
set_input_delay {*}$core_arrival -max [expr {0.65 * $core_period}] $pred_inputs
set_input_delay {*}$core_arrival -min 0 $pred_inputs
set_output_delay {*}$core_arrival -max [expr {0.65 * $core_period}] [get_ports pred_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports pred_ready]

# results, east edge
set result_outputs [get_ports -filter "direction == output" result_*]
set_output_delay {*}$core_arrival -max [expr {$result_share * $core_period}] $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs
set_input_delay {*}$core_arrival -max [expr {$result_share * $core_period}] [get_ports result_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports result_ready]

# register ring, south edge
set_input_delay {*}$ring_arrival -max [expr {0.50 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max [expr {0.50 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# scan chains, the last on ring_clk and the others on clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# resets
# Each reset is asserted asynchronously and released through a synchronizer of its own domain, so its paths are
# bounded to one period of that domain and have no hold check.
set_max_delay $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Every path between the two clocks ends in a two-flop synchronizer or carries data that a synchronized request or
# acknowledge holds stable, so it is bounded to one core period and has no hold check.
set_max_delay $core_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_max_delay $core_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
