source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/common/flavours.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source flow/top/clock.tcl
read_stage $::env(OUT_DIR)/3_place.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
run_hook LONG_NETS

# clock trees
# The trees are built on the upper layers, whose resistance is far below the platform's estimate for clock wires.
set_wire_rc -clock -layer $clock_layer
set engine_clocks [detach_macro_clocks clk]
set tree_options {}
run_hook TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set ::clock_tree_built 1

# engine trunk, then the top's tree level with the engine registers
set centres [build_engine_trunk clk $engine_clocks $clock_trunk_buffer]
level_with_engines clk $::env(ENGINE_LIB_SS) $centres $clock_delay_buffer $clock_engine_allowance
detailed_placement
set_dont_touch [get_cells {clk_trunk_* clk_delay_*}]

# port budgets follow the tree
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_timing -setup
if {[cap_flavour SL L $fast_flavour_share]} {
    set_dont_use {*_ASAP7_75t_SL}
    estimate_parasitics -placement
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

run_hook CTS
estimate_parasitics -placement
report_stage 4_cts
report_engine_clocks $::env(OUT_DIR)/4_cts.rpt clk [list ss $::env(ENGINE_LIB_SS) ff $::env(ENGINE_LIB_FF)]
report_top_clock $::env(OUT_DIR)/4_cts.rpt ring_clk
save_stage 4_cts
