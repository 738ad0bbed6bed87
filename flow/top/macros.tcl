# engines
# u_engine0 to u_engine3 stand west to east in the south row with pins facing north, and u_engine4 to u_engine7 above
# them in the north row, mirrored so that their pins face south onto the spine.
set engines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_engine(\d)$} [$inst getName] -> index]} {
        error "floorplan: unexpected block [$inst getName]"
    }
    lappend engines [list $index $inst]
}
if {[llength $engines] != 8} {
    error "floorplan: expected 8 engines, found [llength $engines]"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set row_left [expr {$core_left + $hub_width}]
set spine_top [expr {$core_top - $engine_height}]

foreach entry [lsort -integer -index 0 $engines] {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set x [expr {$column_grid * round(($row_left + $column * ($engine_width + $channel)) / $column_grid)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# hub and channel edges as placed
proc engine_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}
set west_hub_right [lindex [engine_box u_engine0] 0]
set east_hub_left [lindex [engine_box u_engine3] 2]
set middle_channel [list [lindex [engine_box u_engine1] 2] [lindex [engine_box u_engine2] 0]]
