proc engine_outline {name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Wires that cross the spine at each channel between engine columns and at both hub edges, counted from the global
# route's guides, against the M4 and M6 tracks of the spine.
proc report_spine_crossings {guide_file report_file} {
    set spine_bottom [lindex [engine_outline u_engine0] 3]
    set spine_top [lindex [engine_outline u_engine4] 1]
    set cuts [list [lindex [engine_outline u_engine0] 0]]
    foreach {west east} {u_engine0 u_engine1 u_engine1 u_engine2 u_engine2 u_engine3} {
        lappend cuts [expr {([lindex [engine_outline $west] 2] + [lindex [engine_outline $east] 0]) / 2}]
    }
    lappend cuts [lindex [engine_outline u_engine3] 2]

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set crossing [dict create]
    set guides [open $guide_file]
    while {[gets $guides line] >= 0} {
        if {[llength $line] == 1 && $line ni {( )}} {
            set net $line
            continue
        }
        if {[llength $line] != 5} continue
        lassign $line x1 y1 x2 y2 layer
        if {$layer ni {M2 M4 M6}} continue
        if {$y2 / double($dbu) < $spine_bottom || $y1 / double($dbu) > $spine_top} continue
        foreach cut $cuts {
            set at [expr {round($cut * $dbu)}]
            if {$x1 < $at && $x2 > $at} {
                dict set crossing $cut $layer $net 1
            }
        }
    }
    close $guides

    set spine_height [expr {$spine_top - $spine_bottom}]
    set tracks [expr {int($spine_height / 0.048) + int($spine_height / 0.064)}]
    set report [open $report_file w]
    puts $report [format "spine %.2f um tall: %d tracks on M4 and M6" $spine_height $tracks]
    puts $report "cut_x_um M2 M4 M6 M4_M6_share"
    foreach cut $cuts {
        set counts {}
        foreach layer {M2 M4 M6} {
            lappend counts [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
        }
        lassign $counts m2 m4 m6
        puts $report [format "%.1f %d %d %d %.1f%%" $cut $m2 $m4 $m6 [expr {100.0 * ($m4 + $m6) / $tracks}]]
    }
    close $report
    puts [exec cat $report_file]
}
