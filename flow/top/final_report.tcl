# timing of the filled layout on the parasitics of flow/top/extract.tcl, read at both corners
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}
# port budgets against the extracted tree, as in flow/top/hold_eco.tcl
read_sdc $::env(SDC)
run_hook REPORT
report_stage 6_final
report_routing $::env(OUT_DIR)/6_final.rpt $::env(OUT_DIR)/6_final_drc.rpt
report_engine_clocks $::env(OUT_DIR)/6_final.rpt clk [list ss $::env(ENGINE_LIB_SS) ff $::env(ENGINE_LIB_FF)]
report_top_clock $::env(OUT_DIR)/6_final.rpt ring_clk
