# one corner's timing view, and with it the abstract, of the routed engine on its extracted wires
source flow/common/load.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/$::env(VIEW_STAGE).odb $::env(SDC)
read_spef $::env(OUT_DIR)/$::env(VIEW_STAGE).spef

write_timing_model -library_name me_engine_$::env(VIEW_CORNER) -cell_name me_engine \
    [file dirname $::env(SDC)]/me_engine_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
