source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/engine/settings.tcl
source flow/engine/settings_route.tcl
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
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt
write_sdc $::env(OUT_DIR)/6_final.sdc

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/6_final.spef
read_spef $::env(OUT_DIR)/6_final.spef
report_stage 6_final
report_routing $::env(OUT_DIR)/6_final.rpt $::env(OUT_DIR)/6_final_drc.rpt
report_clock_tree $::env(OUT_DIR)/6_final.rpt clk
