source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/flavours.tcl
source flow/top/settings.tcl
source flow/top/congestion.tcl
read_stage $::env(OUT_DIR)/2_floorplan.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers

source flow/top/regions.tcl
source flow/top/scan.tcl

# global placement
global_placement -timing_driven -routability_driven -density $place_density
release_regions
run_hook LONG_NETS

# spare cells beside the units that a late fix would touch, ahead of the chains that take their flops
insert_spares $spare_clusters $spare_mix $spare_flops $spare_flavour $spare_tie_fanout scan_en

# The reference netlist of the equivalence check holds the spare cells too, since the RTL has none, so that every
# register of the layout has its match. Taps are left out, as synthesis has none.
write_verilog -remove_cells $tap_cell $::env(OUT_DIR)/3_spares.v

# scan segments by location
top_scan_stitch $core_scan_chains $engine_chains_per_top_chain $engine_scan_chains $scan_band

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
run_hook REPAIR
detailed_placement

# setup repair on the placement
estimate_parasitics -placement
repair_timing -setup
if {[cap_flavour SL L $fast_flavour_share]} {
    set_dont_use {*_ASAP7_75t_SL}
    estimate_parasitics -placement
    repair_timing -setup
}
detailed_placement
improve_placement
check_placement

run_hook PLACE
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $::env(OUT_DIR)/3_place.v

# spine congestion
# A global route of the placement gives the overflow and the wires that cross the spine. The placement is saved
# before this, so no later stage starts from these routes.
global_route -verbose -allow_congestion -congestion_report_file $::env(OUT_DIR)/3_place_congestion.rpt \
    -guide_file $::env(OUT_DIR)/3_place.guide
report_spine_crossings $::env(OUT_DIR)/3_place.guide $::env(OUT_DIR)/3_place_spine.rpt
