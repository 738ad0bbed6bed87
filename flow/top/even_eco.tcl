# Balance of the top's routed tree on the filled layout read through the parasitics of flow/top/extract.tcl, which
# are sign-off's. Those read the top's registers later in the east than in the west, where the layout tool's own
# extraction reads the tree as even (run T14), so the routed repairs cannot see it. Each leaf net whose registers
# come early by these parasitics gets delay buffers ahead of its driver (even_leaf_clocks in flow/top/clock.tcl);
# the new cells are legalized with every other cell locked, the nets whose pins changed are routed again, and the
# rows are filled again. flow/top/hold_eco.tcl then repairs the timing that this moves.
source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source eco/layout.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}
lassign [split $routing_layers -] lowest highest


source flow/common/clock.tcl
source flow/top/clock.tcl
set start_cells [cell_places]
set start_nets [net_terms]
remove_fillers
global_route -start_incremental
set even_buffers [even_leaf_clocks clk $clock_delay_buffer $clock_even_step $clock_even_share]
lassign [clock_network {clk ring_clk}] clock_nets clock_cells
set_dont_touch $clock_cells
set_dont_touch $clock_nets
legalize_changed $start_cells
route_changed $start_nets $lowest $highest $::env(OUT_DIR)/6_final_even_drc.rpt

# the netlist leaves the fill cells out
write_verilog $::env(OUT_DIR)/6_final.v
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_sdc $::env(OUT_DIR)/6_final.sdc

# the router's checker on the filled layout
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt
