# Last repair of the ECO revision, on its routed and filled layout read through the parasitics of
# flow/top/extract.tcl, which are sign-off's. eco/eco.tcl repairs on the layout tool's own extraction of the moved
# pins, which reads the west of the top later than sign-off's does (run T14); on the recovered base the fill inputs,
# whose registers stand in the west, then read 2 to 5 ps short of setup at SS (run X4). Setup is repaired here, hold
# only where it fails, and setup again; new and resized cells are legalized with every other cell locked, the nets
# whose pins changed are routed again, and the rows are filled again. The clock network, the registers and the
# logic stay as they are, as in eco/eco.tcl.
source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source eco/layout.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach corner {ss ff} {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}
lassign [split $routing_layers -] lowest highest

lassign [clock_network {clk ring_clk}] clock_nets clock_cells
set_dont_touch $clock_cells
set_dont_touch $clock_nets
set registers [hold_registers]

# The setup margin covers the resized cells' nets until they are extracted again.
set eco_final_setup_margin 2
set start_cells [cell_places]
set start_nets [net_terms]
remove_fillers
global_route -start_incremental
set eco_hold_margin 1
repair_timing -setup -setup_margin $eco_final_setup_margin -copy_registers off -skip_pin_swap -skip_gate_cloning
run_hook HOLD
repair_timing -setup -setup_margin $eco_final_setup_margin -copy_registers off -skip_pin_swap -skip_gate_cloning
legalize_changed $start_cells
restore_status $registers
route_changed $start_nets $lowest $highest $::env(OUT_DIR)/6_final_repair_drc.rpt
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
