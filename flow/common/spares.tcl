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

# register centres of a unit, split into strips of equal length along its longer side, one point for each strip at
# the median of its registers; strips of equal length keep a cluster in reach of the unit's sparse ends too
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
    set values [expr {$axis ? $ys : $xs}]
    set low [lindex $values 0]
    set length [expr {max(1, [lindex $values end] - $low)}]
    set strips {}
    foreach point $points {
        set strip [expr {min($count - 1, int(($count * ([lindex $point $axis] - $low)) / $length))}]
        dict lappend strips $strip $point
    }
    set centres {}
    for {set strip 0} {$strip < $count} {incr strip} {
        if {[dict exists $strips $strip]} {
            set members [dict get $strips $strip]
        } else {
            # a strip with no register takes the register nearest its middle
            set middle [expr {$low + ($strip + 0.5) * $length / $count}]
            set members [list [lindex [lsort -real -index 1 [lmap point $points {
                list $point [expr {abs([lindex $point $axis] - $middle)}] }]] 0 0]]
        }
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
    # gates up, which took a spare engine 0.3 mW more. The flops stay free, since the tree builder stops on a sink
    # that it may not touch; the tree balances them through their gate like any gated register.
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spares: $total cells in [llength $clusters] groups of clusters"
    return $total
}
