proc flavour_counts {} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
        incr total
    }
    dict set counts total $total
    return $counts
}

proc report_stage {name} {
    set file $::env(OUT_DIR)/$name.rpt
    set counts [flavour_counts]
    set channel [open $file w]
    puts $channel "stage $name"
    puts $channel "cells [dict get $counts total]"
    foreach flavour {L R SL} {
        puts $channel [format "cells_%s %d %.1f%%" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts total])}]]
    }
    close $channel
    report_design_area >> $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_corner_slacks $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_failing_units $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
}

# failing setup endpoints by unit: count and worst slack
proc report_failing_units {file} {
    set ends $file.ends
    report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $ends
    set units {}
    set channel [open $ends]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> end required arrival slack]} {
            continue
        }
        set unit [join [lrange [split [regsub {\[.*} $end ""] .] 0 1] .]
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 0.0]
        }
        lassign [dict get $units $unit] count worst
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
    }
    close $channel
    file delete $ends
    set out [open $file a]
    puts $out "failing endpoints by unit"
    foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
        puts $out [format "  %-36s %6d %8.1f" $unit {*}$figures]
    }
    close $out
}

# worst setup and hold slack at each corner of the session
proc worst_slack_at {corner delay} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

proc report_corner_slacks {file} {
    set channel [open $file a]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        puts $channel "setup $corner [worst_slack_at $corner max]"
        puts $channel "hold $corner [worst_slack_at $corner min]"
    }
    close $channel
}

# router markers left on the design, and signal nets with pins but no wire
proc report_routing {file markers} {
    set violations 0
    set channel [open $markers]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $channel
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set channel [open $file a]
    puts $channel "route_violations $violations"
    puts $channel "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
    close $channel
}
