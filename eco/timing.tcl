# one mode's timing of the ECO layout on its extracted wires, at both corners
source flow/common/load.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}

set report $::env(OUT_DIR)/6_final_$::env(MODE).rpt
set channel [open $report w]
puts $channel "mode $::env(MODE)"
close $channel
report_corner_slacks $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -through [get_ports {fill_* result_*}] -fields {slew capacitance fanout} -digits 1 >> $report
