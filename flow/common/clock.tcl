# Macro clock pins would otherwise share a macro tree of their own, clocked well ahead of the registers that
# read them. They are taken off the clock net before the tree is built and joined to the register tree after.
proc detach_macro_clocks {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set detached {}
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            lappend detached [list [$term getInst] [[$term getMTerm] getName]]
            $term disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off $port"
    return $detached
}

proc term_center {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a net of the tree that no clock gate lies ahead of
proc ungated {net} {
    while {[$net getBTermCount] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
            }
        }
        if {$net eq ""} {
            return 0
        }
    }
    return 1
}

# late arrival of a clock edge at a pin, in the first corner of the session
proc clock_arrival_at {pin} {
    set corner [[lindex [sta::scenes] 0] name]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Each macro pin gets a buffer of its own, driven from the nearest net of the ungated tree that the edge reaches
# between lead plus window and lead before the registers' mean. The buffer stands beside the driver of that net, so
# that the net gains only a pin and its registers keep their latency, and the buffer drives the long wire to the
# macro. The lead makes up for that buffer and wire, so that the macros are clocked within the registers' spread:
# the skew limit counts their clock pins too. Without the window a high net of the tree, reached far earlier, can be
# the nearest and clock its macro well ahead of the registers.
proc attach_macro_clocks {detached clock master lead {window 1e9}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set sinks [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]
    set target [expr {[::clock_arrival::mean $sinks] - $lead}]

    set feeds {}
    set latest ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0 || ![ungated $net]} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            set arrival [clock_arrival_at $pin]
            if {$arrival eq ""} continue
            if {$arrival <= $target && $arrival >= $target - $window} {
                dict set feeds $net [term_center $term]
            }
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest [list $net $arrival [term_center $term]]
            }
        }
    }
    if {![dict size $feeds]} {
        dict set feeds [lindex $latest 0] [lindex $latest 2]
    }
    puts [format "clock: register mean %.1f ps, macros aimed at %.1f ps, %d nets early enough" \
        [::clock_arrival::mean $sinks] $target [dict size $feeds]]

    set count 0
    foreach pin $detached {
        lassign $pin inst name
        set term [$inst findITerm $name]
        lassign [term_center $term] x y
        set parent ""
        set distance 1e30
        dict for {net place} $feeds {
            lassign $place fx fy
            set d [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$d < $distance} {
                set distance $d
                set parent $net
                set source $place
            }
        }

        set name_stem "clkbuf_macro_[incr count]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name_stem]
        $buffer setLocation {*}$source
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clknet_macro_$count"]
        $net setSigType CLOCK
        foreach buffer_term [$buffer getITerms] {
            if {[$buffer_term isInputSignal]} {
                $buffer_term connect $parent
            } elseif {[$buffer_term isOutputSignal]} {
                $buffer_term connect $net
            }
        }
        $term connect $net
        puts [format "clock: %s/%s by %s from %s, whose driver is %.1f um away" [$inst getName] $name \
            $name_stem [$parent getName] [expr {$distance / double($dbu)}]]
    }
    global_connect
}

# insertion delay and spread at the register clock pins for each corner, the macros apart
proc report_clock_tree {file clock} {
    set block [ord::get_db_block]
    set channel [open $file a]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set registers {}
        set macros {}
        dict for {pin time} $pins {
            set inst [$block findInst [file dirname [string map {\\ {}} [get_full_name $pin]]]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend macros $time
            } else {
                lappend registers $time
            }
        }
        foreach kind {registers macros} {
            set values [set $kind]
            if {![llength $values]} continue
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $channel [format "clock %s %s %s %d: insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
                $clock $corner $kind [llength $values] $low $high $mean [expr {$high - $low}]]
        }
    }
    close $channel
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
}
