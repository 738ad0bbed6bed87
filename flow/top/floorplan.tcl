source flow/common/load.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
read_netlist $top $::env(NETLIST) $::env(SDC)

# the platform gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# outline
# Two rows of four engines stand around the spine, with a hub at each end, in a 4:1 outline. Every size follows
# the engine's placed outline, and engine origins sit on a grid that both the sites and the M5 pins share.
set engine [[ord::get_db] findMaster me_engine]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set spine_height [expr {$spine_rows * $row_height}]
set margin [expr {$margin_rows * $row_height}]

set die_height [expr {2 * $engine_height + $spine_height + 2 * $margin}]
set die_width [expr {$column_grid * round($outline_ratio * $die_height / $column_grid)}]
set hub_width [expr {$column_grid * floor(($die_width - 2 * $margin - 4 * $engine_width - 3 * $channel) / 2 / $column_grid)}]
if {$hub_width < 40} {
    error "floorplan: hubs of $hub_width um leave no room beside the engines"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

puts [format "floorplan: die %.2f x %.2f um, engine %.2f x %.2f um, hubs %.2f um, spine %.2f um" \
    $die_width $die_height $engine_width $engine_height $hub_width $spine_height]

source flow/top/macros.tcl
source flow/top/pins.tcl

# taps
# Rows stop half a channel from each engine, so the channels hold no rows and no row piece is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$channel / 2}] -halo_width_y $row_gap_at_spine

source flow/top/pdn.tcl

# scan flops
scan_swap scan_en

run_hook FLOORPLAN
report_design_area
save_stage 2_floorplan
