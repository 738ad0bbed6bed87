source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
read_stage $::env(OUT_DIR)/2_floorplan.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers

source flow/top/regions.tcl
source flow/top/scan.tcl

# global placement
global_placement -timing_driven -routability_driven -density $place_density
release_regions

# scan segments by location
top_scan_stitch $core_scan_chains $engine_chains_per_top_chain $engine_scan_chains $scan_band

# port buffers and electrical repair
# Scan enable and test mode sit under case analysis in both modes, so their nets are buffered only when asked.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement

# setup repair on the placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

run_hook PLACE
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $::env(OUT_DIR)/3_place.v

source flow/top/congestion.tcl
