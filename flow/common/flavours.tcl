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
