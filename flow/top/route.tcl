source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source flow/top/congestion.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/4_cts.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
run_hook LONG_NETS
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# global route
global_route -guide_file $::env(OUT_DIR)/5_1_grt.guide -congestion_iterations 50 \
    -congestion_report_file $::env(OUT_DIR)/5_1_grt_congestion.rpt -verbose
report_spine_crossings $::env(OUT_DIR)/5_1_grt.guide $::env(OUT_DIR)/5_1_grt_spine.rpt

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
run_hook REPAIR
repair_timing -setup
if {[cap_flavour SL L $fast_flavour_share]} {
    set_dont_use {*_ASAP7_75t_SL}
    estimate_parasitics -global_routing
    repair_timing -setup
}

# hold on the clock tree stage's estimate
# The global routes put long stretches of the top's tree on M2 and M4, where the router lays them on M6 and M7,
# so on them the top's registers are clocked about 35 ps late at FF while the engine trunk is not. Hold repair
# there padded every path from the engines by that much. The placement estimate with the tree's own layer reads
# the gap between the two trees as routing leaves it, within about 1 ps on average.
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_grt_congestion.rpt

# antennas
# The platform's technology has no antenna rules, so this finds nothing today. It stays so that a rule set that
# gains them is repaired rather than passed by.
if {[check_antennas -report_file $::env(OUT_DIR)/5_1_grt_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
}

estimate_parasitics -global_routing
report_stage 5_1_grt

# detailed route
lassign [split $routing_layers -] lowest highest
detailed_route -output_drc $::env(OUT_DIR)/5_2_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -verbose 1
run_hook ROUTE

# The routed repairs may take the fast flavour over its cap again. The flavours share their footprints and pins,
# so cells with the most slack go back without new wiring.
estimate_parasitics -global_routing
cap_flavour SL L $fast_flavour_share
check_antennas -report_file $::env(OUT_DIR)/5_2_route_antenna.rpt
save_stage 5_2_route
