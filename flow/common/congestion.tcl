# Nets that leave each channel of the macro row through its mouth, against the vertical tracks that the channel
# holds, counted from the global route's guides. The channels are the gaps between neighbouring macros of a row.
proc report_channel_crossings {guide_file report_file layers adjustment} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set channels {}
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        lassign $west -> -> west_edge west_top
        lassign $east east_edge -> -> east_top
        if {$east_edge - $west_edge >= $dbu} {
            lappend channels [list $west_edge $east_edge [expr {min($west_top, $east_top)}] \
                "[lindex $west 4] [lindex $east 4]"]
        }
    }

    # vertical routing layers in use and their pitches
    set tech [ord::get_db_tech]
    lassign [lmap name [split $layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
    set vertical {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
                && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
            dict set vertical [$layer getName] [$layer getPitch]
        }
    }

    set crossing [dict create]
    set guides [open $guide_file]
    while {[gets $guides line] >= 0} {
        if {[llength $line] == 1 && $line ni {( )}} {
            set net $line
            continue
        }
        if {[llength $line] != 5} continue
        lassign $line x1 y1 x2 y2 layer
        if {![dict exists $vertical $layer]} continue
        foreach channel $channels {
            lassign $channel left right mouth
            if {$y1 < $mouth && $y2 > $mouth && $x2 > $left && $x1 < $right} {
                dict set crossing $channel $layer $net 1
            }
        }
    }
    close $guides

    set report [open $report_file w]
    puts $report "channel_x_um width_um layer nets tracks share between"
    foreach channel $channels {
        lassign $channel left right mouth names
        foreach layer [dict keys $vertical] {
            set tracks [expr {int(($right - $left) / [dict get $vertical $layer] * (1.0 - $adjustment))}]
            if {$tracks == 0} continue
            set nets [expr {[dict exists $crossing $channel $layer] ? [dict size [dict get $crossing $channel $layer]] : 0}]
            puts $report [format "%.2f %.2f %s %d %d %.1f%% %s" [expr {double($left) / $dbu}] \
                [expr {double($right - $left) / $dbu}] $layer $nets $tracks [expr {100.0 * $nets / $tracks}] $names]
        }
    }
    close $report
    puts [exec cat $report_file]
}
