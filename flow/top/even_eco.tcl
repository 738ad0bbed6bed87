# Balance of the top's routed tree on the filled layout read through the parasitics of flow/top/extract.tcl, which
# are sign-off's. Those read the top's registers later in the east than in the west, where the layout tool's own
# extraction reads the tree as even (run T14), so the routed repairs cannot see it. Leaf nets whose registers come
# early by these parasitics get delay buffers ahead of their driver, in rounds that time the tree again
# (even_leaf_clocks in flow/top/even.tcl); the new cells are legalized with every other cell locked, the nets whose
# pins changed are routed again, and the rows are filled again. flow/top/hold_eco.tcl then repairs the timing that
# this moves.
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
source flow/top/even.tcl
set start_cells [cell_places]
set start_nets [net_terms]
remove_fillers
global_route -start_incremental

# Scan enable and test mode stand under case analysis, so no repair after routing sizes their trees for slew, and
# sign-off read 306.9 ps on u_engine3/test_mode against 320 ps (run C3). Both are timed as plain nets for a design
# repair here, with the slew margin of the placement's. It comes ahead of the balance, so that the last repairs
# read the clock tree beside the new wires of these long nets on their extraction.
set test_slew_margin 20
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $test_slew_margin
set_case_analysis 0 $test_ports

# Leaf nets come up to the time by which this share of the top's registers is clocked (run T14). A leaf more than
# half a step from it gets a delay buffer, or a faster one for the last it got, from these masters, the slowest
# first; with the single step of BUFx2 (16 ps) leaves 7 to 8 ps early could not be reached (run T16).
set clock_even_share 0.5
set clock_even_step 12
set clock_even_rounds 6
set clock_even_buffers {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
set even_buffers [even_leaf_clocks clk $clock_even_buffers $clock_even_step $clock_even_share $clock_even_rounds]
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
