# one corner's timing view of the engine, and at the slow corner its abstract, from the engine's saved stage
source flow/common/load.tcl
read_stage $::env(ENGINE_STAGE) $::env(SDC)

estimate_parasitics -placement
write_timing_model -library_name me_engine_$::env(VIEW_CORNER) -cell_name me_engine $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
