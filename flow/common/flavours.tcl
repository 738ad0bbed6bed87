# The specification caps the fastest flavour at a share of the cells. Repair swaps thresholds freely, so the
# cells with the most slack go back to the next flavour until the share holds, and the later repair may not
# use the fastest flavour at all.
proc cap_flavour {fast slower share} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    set total 0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr total
        set name [$master getName]
        if {![string match "*_ASAP7_75t_$fast" $name]} {
            continue
        }
        incr count
        set twin [$db findMaster [regsub "_$fast\$" $name "_$slower"]]
        if {$twin eq "NULL"} {
            continue
        }
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value ne "INF" && $value < $slack} {
                set slack $value
            }
        }
        lappend candidates [list $inst $twin $slack]
    }
    set excess [expr {$count - int(floor($share * $total))}]
    puts [format "flavours: %d of %d cells are %s (%.1f%%), cap %.1f%%" $count $total $fast \
        [expr {100.0 * $count / max(1, $total)}] [expr {100 * $share}]]
    if {$excess <= 0} {
        return 0
    }
    foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$excess - 1}]] {
        lassign $candidate inst twin slack
        $inst swapMaster $twin
    }
    puts "flavours: $excess cells moved from $fast to $slower"
    return $excess
}

# worst setup and hold slack of a cell's pins and of the outputs that drive its inputs, which also covers the paths
# that a swap changes through the load that it puts on its drivers
proc cell_reach_slack {inst} {
    set setup 1e30
    set hold 1e30
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [$inst getName]/[[$term getMTerm] getName]
        if {![$term isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend pins [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
    }
    foreach pin [get_pins -quiet $pins] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF" && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value ne "INF" && $value < $hold} {
            set hold $value
        }
    }
    list $setup $hold
}

# worst slew at the pins that a cell drives
proc driven_slew {inst} {
    set worst 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {![llength $pin]} continue
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# cells that a clock net reaches, clock buffers and gates among them, and every register, since a register's clock
# pin loads the tree
proc clocked_cells {clock_nets} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach name $clock_nets {
        foreach term [[$block findNet $name] getITerms] {
            dict set cells [[$term getInst] getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set cells [$inst getName] 1
        }
    }
    return $cells
}

# Cells of the fast flavour go back to the slower twin by slack, the most slack first. Each swap is timed and kept
# only while every path through the cell and through its drivers keeps the setup margin, hold slack does not fall
# under its floor (or under what it was, if lower), and the cell's loads stay under the slew ceiling. The twins
# share footprint and pins, so no wire changes and the extraction at hand stays valid. Cells named in keep stay. The
# cells swapped are listed in the given file.
proc recover_flavour {fast slower setup_margin hold_floor slew_ceiling keep file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set corner [[lindex [sta::scenes] 0] name]
    set setup_least [expr {min($setup_margin, [worst_slack_at $corner max])}]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {![string match "*_ASAP7_75t_$fast" [$master getName]] || [dict exists $keep [$inst getName]]} continue
        set twin [$db findMaster [regsub "_$fast\$" [$master getName] "_$slower"]]
        if {$twin eq "NULL"} continue
        lassign [cell_reach_slack $inst] setup hold
        if {$setup < $setup_margin} continue
        lappend candidates [list $inst $master $twin $setup [expr {min($hold, $hold_floor)}]]
    }
    puts [format "flavours: %d %s cells with %.1f ps of setup slack or more" [llength $candidates] $fast $setup_margin]

    set swapped [dict create]
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate inst master twin slack hold_least
        $inst swapMaster $twin
        lassign [cell_reach_slack $inst] setup hold
        if {$setup < $setup_margin || $hold < $hold_least || [driven_slew $inst] > $slew_ceiling} {
            $inst swapMaster $master
            continue
        }
        dict set swapped [$inst getName] $master
    }

    # The checks above read each swap as it is made. The worst path of the whole is read last, and its swapped
    # cells go back until it keeps the margin, or what it had if that was less.
    set back 0
    while {[set worst [worst_slack_at $corner max]] ne "" && $worst < $setup_least} {
        with_output_to_variable text {report_checks -path_delay max -scenes $corner -slack_max $setup_least}
        set undone 0
        foreach {line name} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \(\S+\)$} $text] {
            if {[dict exists $swapped $name]} {
                [$block findInst $name] swapMaster [dict get $swapped $name]
                dict unset swapped $name
                incr undone
            }
        }
        if {!$undone} break
        incr back $undone
    }
    puts [format "flavours: %d cells moved from %s to %s, %d of them taken back on the worst path" \
        [dict size $swapped] $fast $slower $back]
    set channel [open $file w]
    foreach name [dict keys $swapped] {
        puts $channel $name
    }
    close $channel
}
