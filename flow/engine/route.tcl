source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/common/congestion.tcl
source flow/engine/settings.tcl
source flow/engine/settings_route.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/4_cts.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# global route
global_route -guide_file $::env(OUT_DIR)/5_1_grt.guide -congestion_iterations 50 \
    -congestion_report_file $::env(OUT_DIR)/5_1_grt_congestion.rpt -verbose
report_channel_crossings $::env(OUT_DIR)/5_1_grt.guide $::env(OUT_DIR)/5_1_grt_channels.rpt $routing_layers \
    $routing_adjustment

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
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_grt_congestion.rpt

# antennas
# The platform's technology has no antenna rules and no diode cell, so this finds nothing today. It stays so that
# a rule set that gains them is repaired rather than passed by.
if {[check_antennas -report_file $::env(OUT_DIR)/5_1_grt_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
}

estimate_parasitics -global_routing
report_stage 5_1_grt

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/5_2_route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
run_hook ROUTE

# The routed repairs may take the fast flavour over its cap again. The flavours share their footprints and pins,
# so cells with the most slack go back without new wiring.
estimate_parasitics -global_routing
cap_flavour SL L $fast_flavour_share
check_antennas -report_file $::env(OUT_DIR)/5_2_route_antenna.rpt
save_stage 5_2_route
