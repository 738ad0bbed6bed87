source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/common/clock.tcl
source flow/engine/settings.tcl
source flow/engine/settings_route.tcl
read_stage $::env(OUT_DIR)/3_place.odb $::env(SDC)

# The regions of the floorplan have held their registers through placement. They are dropped now, because the
# clock and hold buffers to come would join the group of the cell that they drive and could be legalized outside
# its region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# clock tree
# The platform's estimate for clock wires is for M2 and M3. The tree is routed on M5, whose resistance is under
# half of that, so the tree would be built for far more wire delay than it gets.
set_wire_rc -clock -layer $clock_layer
set macro_clocks [detach_macro_clocks clk]
set tree_options {}
run_hook TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set ::clock_tree_built 1
attach_macro_clocks $macro_clocks clk $clock_macro_buffer $clock_macro_lead $clock_macro_window
detailed_placement

# port budgets follow the tree
read_sdc $::env(SDC)
estimate_parasitics -placement

# electrical repair, the scan enable included
repair_design
run_hook REPAIR

# setup repair, then the fast flavour back under its cap
repair_timing -setup
if {[cap_flavour SL L $fast_flavour_share]} {
    set_dont_use {*_ASAP7_75t_SL}
    estimate_parasitics -placement
    repair_timing -setup
}

# hold at both corners
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement
global_connect

run_hook CTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree $::env(OUT_DIR)/4_cts.rpt clk
save_stage 4_cts
