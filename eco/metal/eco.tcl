# Metal-only change of the routed engine: the base token's predicted vector is tied to zero through the spare
# tie-high cells of the clusters (eco/metal/edit.tcl). No cell is added, removed, moved or resized, so only the
# nets whose pins changed are routed again.
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/engine/settings.tcl
source flow/engine/settings_route.tcl
source eco/metal/edit.tcl
set ::clock_tree_built 1
read_stage $::env(BASE_DIR)/6_final.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set block [ord::get_db_block]

# spare tie-high cells, at most this many loads each
set tie_fanout 12
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tiehi_* [$inst getName]]} {
        lappend ties $inst
    }
}
puts "metal: [llength $ties] spare tie-high cells"

# The router moves a sound wire to make way unless the net is under dont_touch, so every net that the edit leaves
# alone is held, the engine's boundary and the clock tree among them.
global_route -start_incremental
set changed [tie_base_vector $ties $tie_fanout]
set held {}
foreach net [$block getNets] {
    if {$net ni $changed && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $routing_layers -] lowest highest
detailed_route -output_drc $::env(OUT_DIR)/6_final_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -verbose 1
foreach net $held {
    $net setDoNotTouch 0
}

set channel [open $::env(OUT_DIR)/metal_nets.txt w]
foreach net $changed {
    puts $channel [$net getName]
}
close $channel

save_stage 6_final
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/6_final.v
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt
write_sdc $::env(OUT_DIR)/6_final.sdc

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/6_final.spef
read_spef $::env(OUT_DIR)/6_final.spef
report_stage 6_final
report_routing $::env(OUT_DIR)/6_final.rpt $::env(OUT_DIR)/6_final_drc.rpt
report_clock_tree $::env(OUT_DIR)/6_final.rpt clk
