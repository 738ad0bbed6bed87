# result pins on the east edge
# Each result port goes beside the registers that drive it, or that it feeds, in the north-east corner. Pins keep
# the order of those registers from south to north, so that no two of their wires cross, and spread evenly over the
# registers' span on the horizontal pin layer, on whole tracks and never closer than the base revision's pitch.
proc port_register_y {port} {
    set block [ord::get_db_block]
    if {[get_property $port direction] eq "output"} {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    }
    set ys {}
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $ys]} {
        error "eco: [get_full_name $port] reaches no register"
    }
    expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}
}

# the cell that a port's net joins directly, the port buffer in this layout
proc port_cell {bterm} {
    set net [$bterm getNet]
    set cells {}
    foreach term [$net getITerms] {
        lappend cells [$term getInst]
    }
    if {[llength $cells] != 1} {
        return ""
    }
    lindex $cells 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set ports {}
foreach port [get_ports result_*] {
    lappend ports [list [get_full_name $port] [port_register_y $port]]
}
set ports [lsort -real -index 1 [lsort -dictionary -index 0 $ports]]
set count [llength $ports]

set layer [$tech findLayer $horizontal_pin_layer]
set track [$layer getPitch]
set register_low [lindex $ports 0 1]
set register_high [lindex $ports end 1]
set base_pitch [expr {2 * $track}]
set pitch [expr {max($base_pitch, $track * int(($register_high - $register_low) / ($count - 1) / $track))}]

# the first pin on a track, with the row centred on the registers and kept clear of the corners
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $horizontal_pin_layer} {
        set track_origin [lindex [$grid getGridY] 0]
    }
}
set span [expr {$pitch * ($count - 1)}]
set first [expr {($register_low + $register_high - $span) / 2}]
set first [expr {max($first, [$core yMin])}]
set first [expr {min($first, [$core yMax] - $span)}]
set first [expr {$track_origin + $track * round(($first - $track_origin) / double($track))}]

set edge_x [$die xMax]
set moved_cells {}
set index 0
foreach entry $ports {
    lassign $entry name
    set y [expr {$first + $index * $pitch}]
    incr index
    place_pin -pin_name $name -layer $horizontal_pin_layer -location [list [expr {double($edge_x) / $dbu}] \
        [expr {double($y) / $dbu}]] -force_to_die_boundary

    # the port buffer follows its pin to the east end of the rows
    set cell [port_cell [$block findBTerm $name]]
    if {$cell ne "" && ![[$cell getMaster] isSequential]} {
        set width [[$cell getMaster] getWidth]
        $cell setLocation [expr {[$core xMax] - $width}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
        lappend moved_cells $cell
    }
}
puts [format "eco: %d result pins on the east edge on %s, y %.3f to %.3f um at a pitch of %.3f um, %d port buffers moved" \
    $count $horizontal_pin_layer [expr {double($first) / $dbu}] [expr {double($first + $span) / $dbu}] \
    [expr {double($pitch) / $dbu}] [llength $moved_cells]]
puts [format "eco: result registers at y %.3f to %.3f um" [expr {$register_low / $dbu}] [expr {$register_high / $dbu}]]
