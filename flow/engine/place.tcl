source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/engine/settings.tcl
read_stage $::env(OUT_DIR)/2_floorplan.odb $::env(SDC)

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# spare cells beside the units that a late fix would touch, ahead of the chains that take their flops
insert_spares $spare_clusters $spare_mix $spare_flops $spare_flavour $spare_tie_fanout scan_en

# The reference netlist of the equivalence check holds the spare cells too, since the RTL has none, so that every
# register of the layout has its match. Taps are left out, as synthesis has none.
write_verilog -remove_cells $tap_cell $::env(OUT_DIR)/3_spares.v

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
