# times in ps, loads in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 714
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views exist at the typical corner only, so their arcs carry 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# test controls
if {$mode eq "shift"} {
    # shift mode holds scan enable high, so every register loads from its chain
    set_case_analysis 1 [get_ports scan_en]
    # test mode is high throughout scan test
    set_case_analysis 1 [get_ports test_mode]
} else {
    # functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
    # test mode is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set data_inputs [get_ports {rst_n fill_* batch_* pred_* release_*}]
set data_outputs [get_ports {credit_return ret_*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs]
set_load 5 [concat $data_outputs $scan_outputs]

# port budgets
# Every engine port meets a register at its pin, so the engine keeps 25% of the period between pin and register and
# leaves 75% to the top for its spine hop (launch register, wire and repeaters, and the column merge on returns).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 0.75
set_input_delay {*}$outside -max [expr {$top_share * $period}] $data_inputs

# The top's hop is never faster than its launch register and the repeaters of the spine, so it owes the engine
# at least 5% of the functional period at the fast corner. Without that floor the input registers need about
# 30 ps of hold cells at FF, which cost four times as much at SS, where the engine's 25% has no room for them.
set top_least_share 0.05
set_input_delay {*}$outside -min [expr {$top_least_share * 714}] $data_inputs
set_output_delay {*}$outside -max [expr {$top_share * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# The chains wind through the whole partition and carry nothing while scan_en is low, so in functional mode their
# ports leave the top only 10% and give the engine the rest for the run from the last flop to the pin.
if {$mode eq "shift"} {
    set scan_outside [expr {$top_share * $period}]
} else {
    set scan_outside [expr {0.10 * $period}]
}
set_input_delay {*}$outside -max $scan_outside $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_outside $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
