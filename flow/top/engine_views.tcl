# one corner's timing view of the engine, and at the slow corner its abstract, from the engine's saved stage
source flow/common/load.tcl
# stages from the clock tree on are timed with their tree
regexp {(\d)_\w+\.odb$} $::env(ENGINE_STAGE) -> stage_number
set ::clock_tree_built [expr {$stage_number >= 4}]
read_stage $::env(ENGINE_STAGE) $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
write_timing_model -library_name me_engine_$::env(VIEW_CORNER) -cell_name me_engine $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
