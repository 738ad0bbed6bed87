# one corner's timing view of the routed top on its extracted wires, and at the slow corner its abstract
source flow/common/load.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
read_spef $::env(OUT_DIR)/6_final.spef

write_timing_model -library_name me_top_$::env(VIEW_CORNER) -cell_name me_top $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
