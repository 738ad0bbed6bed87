# clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# mode
# functional operation holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# functional operation holds scan shift and test mode off
set_case_analysis 0 [get_ports test_mode]

# port shares of the revision
set fill_share 0.52
set result_share 0.50
source [file join [file dirname [info script]] me_top_eco_ports.sdc]

# scan ports
# The chains carry no function while scan_en is 0, so their ports keep a small outside share that only holds them
# to their clock.
set scan_share 0.05
set_input_delay {*}$core_arrival -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max [expr {$scan_share * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_arrival -min 0 $ring_scan_in
set_output_delay {*}$ring_arrival -max [expr {$scan_share * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_arrival -min 0 $ring_scan_out

# engine scan inputs
# With scan_en held at 0 every engine flop loads its functional input, so nothing that reaches an engine's scan
# inputs is captured in this mode. Only setup is cut: hold is kept, so that the layout repairs in this mode the
# hold that the same links need in shift, which the layout does not time.
set_false_path -setup -through [get_pins {u_engine*/scan_in[*]}]

# engine scan outputs
# With scan_en held at 0 every top flop loads its functional input, so nothing that an engine's scan outputs carry
# is captured in this mode. Only setup is cut, as for the scan inputs.
set_false_path -setup -through [get_pins {u_engine*/scan_out[*]}]
