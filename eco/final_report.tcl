# the ECO layout's figures on the parasitics of flow/top/extract.tcl, read at both corners
source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}
run_hook REPORT
report_stage 6_final
report_routing $::env(OUT_DIR)/6_final.rpt $::env(OUT_DIR)/6_final_drc.rpt
