# master, place and status of every cell
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

# the pins of every signal net, each with its cell's master and place, or its port's shapes
proc net_terms {} {
    set terms [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    lappend pins [list [$port getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax]]
                }
            }
        }
        dict set terms [$net getName] [lsort $pins]
    }
    return $terms
}

# The clock network runs from the clock ports through buffers, inverters and clock gates to the clock pins of
# registers and engines.
proc clock_network {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set nets [dict create]
    set cells [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    list [dict keys $nets] [dict keys $cells]
}

# cells with the master and place that they started with, locked; returns each one's status before
proc lock_unchanged {start} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        lassign [dict get $start $name] master location orient status
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            continue
        }
        lappend held $inst $status
        $inst setPlacementStatus LOCKED
    }
    return $held
}

# Registers keep their master and place: each is held from repairs and locked against legalization. Returns each
# one's status before.
proc hold_registers {} {
    set held {}
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        lappend held $inst [$inst getPlacementStatus]
        lappend names [$inst getName]
        $inst setPlacementStatus LOCKED
    }
    set_dont_touch $names
    puts "eco: [llength $names] registers held"
    return $held
}

proc restore_status {held} {
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# nets whose pins changed, moved or are new lose their wires, so that the router draws them anew
proc clear_changed_wires {start} {
    set now [net_terms]
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} $now {
        if {[dict exists $start $name] && [dict get $start $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# New, resized and moved cells are legalized with every other cell locked, so that none of those moves to make
# room.
proc legalize_changed {start} {
    set held [lock_unchanged $start]
    detailed_placement
    restore_status $held
    check_placement
}

proc route_changed {start lowest highest drc_report} {
    puts "eco: wires of [clear_changed_wires $start] nets removed"
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
}

# timing on extracted wires, the one set of rules read at both corners
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
