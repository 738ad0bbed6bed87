source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source eco/layout.tcl
set ::clock_tree_built 1
read_stage $::env(BASE_DIR)/6_final.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BASE_DIR)/6_final.spef
}
lassign [split $routing_layers -] lowest highest
file delete $::env(OUT_DIR)/6_final_start.rpt
report_corner_slacks $::env(OUT_DIR)/6_final_start.rpt

# clock network held
lassign [clock_network {clk ring_clk}] clock_nets clock_cells
set_dont_touch $clock_cells
set_dont_touch $clock_nets
puts "eco: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets held"

# No register may be sized, swapped or moved, and the repairs keep the logic as it is: the frozen check compares
# both with the base. On the recovered base the repairs had resized 14 registers, two of them also moved, and the
# leaf clock nets of the moved ones were routed again (run C3).
set registers [hold_registers]

# result pins
set start_cells [cell_places]
set start_nets [net_terms]
remove_fillers
global_route -start_incremental
source eco/pins.tcl
legalize_changed $start_cells
route_changed $start_nets $lowest $highest $::env(OUT_DIR)/6_final_pins_drc.rpt
read_extraction $::env(OUT_DIR)/6_final_pins.spef
file delete $::env(OUT_DIR)/6_final_pins.rpt
report_corner_slacks $::env(OUT_DIR)/6_final_pins.rpt

# repairs on the extracted wires of the moved pins
set start_cells [cell_places]
set start_nets [net_terms]
global_route -start_incremental
# The design repair runs only where an extracted wire breaks a limit, because it buffers every net that its own
# estimate finds short of sharp edges, and that estimate reads the ECO's nets far slower than extraction does.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
}
# The nets that repair changes are timed on estimates until they are routed, which read about a picosecond
# faster than their extraction here, so setup is repaired with a margin that leaves sign-off some picoseconds.
set eco_setup_margin 6
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning

# The output ports must also meet their budgets in flat timing, which counts them from the mean arrival over every
# register, the engines' included, and gives no credit for the clock path that a launching top register shares with
# the top's own registers. On the first ECO layout (run C1) flat timing read fill_ready 35.1 ps and result_data[41]
# 26.4 ps worse than this session did, and a repair that tightened only the revised ports took pred_ready to -8.1 ps
# in flat timing (run X2). On the recovered base, whose top registers lie later against the engines', the
# difference is larger: with 40 ps here, flat timing read result_valid at -3.8 ps where this session read +51.6 ps
# (run C3). Every output budget on clk is therefore repaired here with that difference and some picoseconds more,
# and then set back. The budgets are read from the constraints as this session holds them, and
# are counted from the register that is nearest the mean now that the wires are read (the constraints chose theirs
# before). No new register and no clock cell may change, so registers are not copied and the clock network stays
# held.
set eco_flat_allowance 60
set budget_file $::env(OUT_DIR)/6_final_budgets.sdc
write_sdc $budget_file
set output_budgets {}
set channel [open $budget_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{(.+)\}\]$} $line -> budget port]} {
        dict set output_budgets $port $budget
    }
}
close $channel
if {![dict exists $output_budgets fill_ready] || ![dict exists $output_budgets result_valid]} {
    error "eco: the output budgets were not found in $budget_file"
}
set flat_arrival [at_mean_arrival clk]
dict for {port budget} $output_budgets {
    set_output_delay {*}$flat_arrival -max [expr {$budget + $eco_flat_allowance}] [get_ports $port]
}
puts "eco: [dict size $output_budgets] output budgets on clk repaired with $eco_flat_allowance ps for flat timing"
repair_timing -setup -setup_margin $eco_setup_margin -copy_registers off -skip_pin_swap -skip_gate_cloning
dict for {port budget} $output_budgets {
    set_output_delay {*}$flat_arrival -max $budget [get_ports $port]
}
# Hold is repaired by the hold hook only at the ends that miss it, each to a small margin. With the flow's margin,
# hold repair buffered predictor inputs that the rerouted result nets had taken just under it, and cost their
# setup 11 ps; at a margin of 0 it padded 294 ends that met it narrowly (run X4).
set eco_hold_margin 1
run_hook HOLD

# Release 1.0 repaired the predictor inputs' hold once more here with an allowance of 7 ps on their budgets, since
# the session then read them about 6 ps better at FF than sign-off did (run C1). This session now reads the base
# through sign-off's extraction and reads the base's hold as the base's final report does (+1.5 ps at FF on the
# predictor inputs, run T15), so that difference is gone. On the recovered base that round shrank the predictor
# inputs' port buffers for hold and took their setup to -18.9 ps at SS (run T15), so it is left out.
legalize_changed $start_cells
restore_status $registers
route_changed $start_nets $lowest $highest $::env(OUT_DIR)/6_final_route_drc.rpt
check_antennas -report_file $::env(OUT_DIR)/6_final_antenna.rpt

# the netlist leaves the fill cells out
write_verilog $::env(OUT_DIR)/6_final.v

filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_sdc $::env(OUT_DIR)/6_final.sdc

# the router's checker on the filled layout
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt

