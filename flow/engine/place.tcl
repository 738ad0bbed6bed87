source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/engine/settings.tcl
read_stage $::env(OUT_DIR)/2_floorplan.odb $::env(SDC)

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
scan_stitch [llength [get_ports scan_in*]] scan_in scan_out [expr {10 * $row_height}]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
run_hook REPAIR
detailed_placement

# setup repair on the placement, then the fast flavour back under its cap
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

# supplies of the cells that repair added
global_connect

run_hook PLACE
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $::env(OUT_DIR)/3_place.v
