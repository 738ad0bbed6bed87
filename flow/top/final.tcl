source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/5_2_route.odb $::env(SDC)

# the netlist leaves the fill cells out
write_verilog $::env(OUT_DIR)/6_final.v

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

run_hook FINAL
save_stage 6_final
write_sdc $::env(OUT_DIR)/6_final.sdc

# the router's checker on the filled layout
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt
