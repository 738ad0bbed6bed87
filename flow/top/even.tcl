# Routed, the top's tree comes out later in the east than in the west on sign-off's extraction, which neither its
# estimate nor the layout tool's extraction foretells (run T14). Leaf nets whose registers are clocked on average more
# than half a step from the target (the given share of the registers clocked no later, at the first corner) are moved
# in rounds, and the tree is timed again after each. A leaf that is early gets one more delay buffer ahead of its
# driver, and a change stays only if it brings its leaf nearer the target. One buffer adds 13 to 22 ps by the size of
# the driver behind it, and the lighter upper net clocks the leaf's neighbours up to 3 ps earlier, so buffers counted
# once from a fixed step put 15 leaves more than 8 ps past the target (run C3). The buffers stand beside the driver,
# so the upper net only ends at them in place of the driver.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# mean clock arrival of each leaf's registers, at the first corner
proc leaf_means {clock leaves} {
    set corner [[lindex [sta::scenes] 0] name]
    set arrivals [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
        dict set arrivals [get_full_name $pin] $time
    }
    set means [dict create]
    dict for {name pins} $leaves {
        set times {}
        foreach pin $pins {
            if {[dict exists $arrivals $pin]} {
                lappend times [dict get $arrivals $pin]
            }
        }
        if {[llength $times]} {
            dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $means
}

proc report_leaf_spread {clock label target} {
    set corner [[lindex [sta::scenes] 0] name]
    set times [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] $corner]]]
    puts [format "clock: %s, registers %.1f to %.1f ps, spread %.1f ps, target %.1f ps" $label [lindex $times 0] \
        [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $target]
}

# outermost delay buffer ahead of a leaf's driver, or the driver itself
proc leaf_front {inst} {
    while {[set ahead [net_driver [[buffer_term $inst input] getNet]]] ne ""
           && [string match clk_even_* [$ahead getName]]} {
        set inst $ahead
    }
    return $inst
}

# Returns the delay buffers that stay.
proc even_leaf_clocks {clock masters step share rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set corner [[lindex [sta::scenes] 0] name]
    set arrivals [dict get [::clock_arrival::sinks $clock] $corner]
    set times [lsort -real [dict values $arrivals]]
    set target [lindex $times [expr {int($share * ([llength $times] - 1))}]]
    report_leaf_spread $clock "before the balance" $target

    # register clock pins by the buffer that drives them
    set leaves [dict create]
    dict for {pin time} $arrivals {
        set name [get_full_name $pin]
        set term [$block findITerm $name]
        if {$term eq "NULL"} continue
        set driver [net_driver [$term getNet]]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        dict lappend leaves [$driver getName] $name
    }

    # A leaf's next buffer is of the master at its choice, which moves on to a faster master each time a buffer is
    # taken back. A leaf that ends late behind a buffer tries the next faster master for its outermost one.
    set choice [dict create]
    set tried [dict create]
    set count 0
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set means [leaf_means $clock $leaves]

        # take back the changes of the last round that left their leaf farther from the target
        set taken 0
        dict for {name trial} $tried {
            lassign $trial buffer before master
            if {abs([dict get $means $name] - $target) <= abs($before)} continue
            if {$master eq ""} {
                remove_delay $buffer
            } else {
                $buffer swapMaster $master
            }
            dict incr choice $name
            incr taken
        }
        if {$taken} {
            set means [leaf_means $clock $leaves]
        }
        if {$round > 1} {
            report_leaf_spread $clock [format "round %d, %d changes and %d taken back" [expr {$round - 1}] \
                [dict size $tried] $taken] $target
        }
        if {$round > $rounds} break

        set tried [dict create]
        dict for {name mean} $means {
            set error [expr {$mean - $target}]
            if {abs($error) < $step / 2.0} continue
            set index [expr {[dict exists $choice $name] ? [dict get $choice $name] : 0}]
            set front [leaf_front [$block findInst $name]]
            if {$error < 0} {
                if {$index >= [llength $masters]} continue
                set buffer [delay_ahead_of [buffer_term $front input] [lindex $masters $index] clk_even_$count]
                incr count
                dict set tried $name [list $buffer $error ""]
            } elseif {[string match clk_even_* [$front getName]]} {
                set master [$front getMaster]
                set at [lsearch $masters [$master getName]]
                set faster [lindex $masters [expr {max($at, $index) + 1}]]
                if {$faster eq ""} continue
                $front swapMaster [$db findMaster $faster]
                dict set choice $name [expr {max($at, $index)}]
                dict set tried $name [list $front $error $master]
            }
        }
        if {![dict size $tried]} break
    }

    set kept {}
    foreach inst [$block getInsts] {
        if {[string match clk_even_* [$inst getName]]} {
            lappend kept $inst
        }
    }
    puts [format "clock: %d delay buffers ahead of the leaf nets of %s, target %.1f ps at %s" [llength $kept] \
        $clock $target $corner]
    return $kept
}
