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
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired only where it fails. With the flow's margin, hold repair buffered predictor inputs that the
# rerouted result nets had taken just under it, and cost their setup 11 ps.
repair_timing -hold -hold_margin 0
legalize_changed $start_cells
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

read_extraction $::env(OUT_DIR)/6_final.spef
report_stage 6_final
report_routing $::env(OUT_DIR)/6_final.rpt $::env(OUT_DIR)/6_final_drc.rpt
