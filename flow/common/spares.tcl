# spare cells
# Each cluster stands beside the registers of one unit and holds gates of every kind that a late fix may need,
# scan flops behind a clock gate of its own, and tie cells for the fix to use. Gate inputs and flop data are tied
# low by tie cells of the cluster, and outputs are left open. The clock gate's test enable is the scan enable, so the
# flops shift with their chain.
#
# The clock gate's enable is the active-high reset of the cluster's clock domain (the inverted output of a reset
# register nearby), so the flops load their tied data during reset and see no edge after it. A gate whose enable is
# tied off is a constant to the timer, which then leaves its flops unclocked in both modes and the scan input that
# follows them unconstrained. A fix that uses a spare flop moves the enable to its own condition, and no cell of the
# clock tree changes.

proc spare_master {name flavour} {
    set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$flavour"]
    if {$master eq "NULL"} {
        error "spares: no cell ${name}_ASAP7_75t_$flavour"
    }
    return $master
}

# register centres of a unit, split into equal strips along its longer side, one point for each strip
proc spare_points {pattern count} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend points [inst_center $inst]
    }
    if {[llength $points] < $count} {
        error "spares: [llength $points] registers match $pattern, fewer than $count clusters"
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set centres {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $points [expr {$strip * [llength $points] / $count}] \
            [expr {($strip + 1) * [llength $points] / $count - 1}]]
        set middle [expr {[llength $members] / 2}]
        lappend centres [list \
            [lindex [lsort -integer [lmap point $members { lindex $point 0 }]] $middle] \
            [lindex [lsort -integer [lmap point $members { lindex $point 1 }]] $middle]]
    }
    return $centres
}

proc spare_inst {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# the inverted output of the register nearest a point among those that match a pattern
proc reset_net {pattern x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [inst_center $inst] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "spares: no reset register matches $pattern"
    }
    set net [[[lindex $best 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "spares: [[lindex $best 0] getName] drives no inverted output"
    }
    return $net
}

# Clusters are {label pattern count clock_port reset_register}; the mix is {cell count ...} of the gates and the ECO's
# tie cells.
proc insert_spares {clusters mix flops flavour tie_fanout enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set tie_low [spare_master TIELOx1 $flavour]
    set flop [spare_master SDFHx1 $flavour]
    set gate [spare_master ICGx1 $flavour]
    set total 0
    set untouchable {}
    set tie_nets {}
    foreach cluster $clusters {
        lassign $cluster label pattern count clock_port reset
        set clock [port_net $clock_port]
        set index 0
        foreach centre [spare_points $pattern $count] {
            lassign $centre x y
            set prefix "spare_${label}${index}"
            incr index

            # gates and the ECO's tie cells; every input pin is collected for the tie-off
            set inputs {}
            set cells {}
            foreach {cell number} $mix {
                set master [spare_master $cell $flavour]
                set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
                for {set i 0} {$i < $number} {incr i} {
                    set inst [spare_inst $master "${prefix}_${kind}_$i" $x $y]
                    lappend cells $inst
                    set pins 0
                    foreach term [$inst getITerms] {
                        if {[$term isInputSignal]} {
                            lappend inputs $term
                            incr pins
                        }
                    }
                    # A cell with no connection at all would read as added once a fix connects it, so a tie cell
                    # for a fix drives a net of its own from the start.
                    if {!$pins} {
                        foreach term [$inst getITerms] {
                            if {[$term isOutputSignal]} {
                                $term connect [spare_net "${prefix}_${kind}_${i}_out"]
                            }
                        }
                    }
                }
            }

            # gated flops, data tied, on the chains once stitched; the gate opens during reset
            set gate_inst [spare_inst $gate "${prefix}_clock_gate" $x $y]
            [$gate_inst findITerm CLK] connect $clock
            [$gate_inst findITerm SE] connect $enable
            [$gate_inst findITerm ENA] connect [reset_net $reset $x $y]
            set gated [spare_net "${prefix}_clock"]
            [$gate_inst findITerm GCLK] connect $gated
            for {set i 0} {$i < $flops} {incr i} {
                set inst [spare_inst $flop "${prefix}_flop_$i" $x $y]
                [$inst findITerm CLK] connect $gated
                [$inst findITerm SE] connect $enable
                lappend inputs [$inst findITerm D]
            }

            # tie-off, at most tie_fanout inputs on each tie cell
            set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
            for {set i 0} {$i < $ties} {incr i} {
                set tie [spare_inst $tie_low "${prefix}_tie_$i" $x $y]
                lappend cells $tie
                set net [spare_net "${prefix}_tied_$i"]
                [$tie findITerm L] connect $net
                lappend tie_nets $net
                foreach term [lrange $inputs [expr {$i * $tie_fanout}] [expr {($i + 1) * $tie_fanout - 1}]] {
                    $term connect $net
                }
            }
            incr total [expr {[llength $cells] + 1 + $flops}]
            lappend untouchable {*}$cells $gate_inst
        }
    }
    global_connect

    # Repair would size, buffer or remove a gate that drives nothing, and the tree's repair would size the clock
    # gates up. The flops stay free, since the tree builder stops on a sink that it may not touch.
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spares: $total cells in [llength $clusters] groups of clusters"
    return $total
}

# The spare clock gates join the tree after it is built, so that the tree is built as it would be without them.
# Each is driven from the nearest net of its clock's ungated tree that the edge reaches between lead plus window and
# lead before the registers' mean, which puts its flops within the registers' spread, and it keeps its smallest size.
proc detach_spare_gates {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_clock_gate [$inst getName]]} continue
        set term [$inst findITerm CLK]
        set net [$term getNet]
        if {$net eq "NULL" || [$net getBTermCount] == 0} {
            error "spares: [$inst getName] is not on a clock port"
        }
        lappend detached [list $inst [[lindex [$net getBTerms] 0] getName]]
        $inst setDoNotTouch 0
        $term disconnect
    }
    puts "spares: [llength $detached] clock gates taken off the clock nets"
    return $detached
}

# the clock port at the root of a tree net, or "" behind a clock gate
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

proc attach_spare_gates {detached lead window} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set corner [[lindex [sta::scenes] 0] name]

    # feeds of each clock: tree nets reached early enough, by the place of their driver
    set feeds {}
    foreach clock [lsort -unique [lmap entry $detached { lindex $entry 1 }]] {
        set target [expr {[::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]] - $lead}]
        set latest ""
        set found {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0 || [tree_root $net] ne $clock} continue
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set arrival [clock_arrival_at [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
                if {$arrival eq ""} continue
                if {$arrival <= $target && $arrival >= $target - $window} {
                    dict set found $net [term_center $term]
                }
                if {$latest eq "" || $arrival > [lindex $latest 1]} {
                    set latest [list $net $arrival [term_center $term]]
                }
            }
        }
        if {![dict size $found]} {
            dict set found [lindex $latest 0] [lindex $latest 2]
        }
        dict set feeds $clock $found
        puts [format "spares: %s gates aimed at %.1f ps, %d nets early enough" $clock $target [dict size $found]]
    }

    foreach entry $detached {
        lassign $entry inst clock
        lassign [inst_center $inst] x y
        set parent ""
        set distance 1e30
        dict for {net place} [dict get $feeds $clock] {
            lassign $place fx fy
            set d [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$d < $distance} {
                set distance $d
                set parent $net
            }
        }
        [$inst findITerm CLK] connect $parent
        $inst setDoNotTouch 1
        puts [format "spares: %s from %s, whose driver is %.1f um away" [$inst getName] [$parent getName] \
            [expr {$distance / double($dbu)}]]
    }
}
