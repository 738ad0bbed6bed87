# spare cells
# Each cluster stands beside the registers of one unit and holds gates of every kind that a late fix may need,
# scan flops behind a clock gate of its own, and tie cells for the fix to use. Gate inputs, flop data and the
# gate's enable are tied low by tie cells of the cluster, and outputs are left open. The clock gate's test enable
# is the scan enable, so the flops shift with their chain and hold in functional mode; an ECO that uses one ties
# the gate's enable high instead, and no cell of the clock tree changes.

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

# Clusters are {label pattern count clock_port}; the mix is {cell count ...} of the gates and the ECO's tie cells.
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
        lassign $cluster label pattern count clock_port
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
                    foreach term [$inst getITerms] {
                        if {[$term isInputSignal]} {
                            lappend inputs $term
                        }
                    }
                }
            }

            # gated flops, data tied, on the chains once stitched
            set gate_inst [spare_inst $gate "${prefix}_clock_gate" $x $y]
            [$gate_inst findITerm CLK] connect $clock
            [$gate_inst findITerm SE] connect $enable
            lappend inputs [$gate_inst findITerm ENA]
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
            lappend untouchable {*}$cells
        }
    }
    global_connect

    # Repair would size, buffer or remove a gate that drives nothing. The flops and the clock gate stay free, since
    # the tree builder stops on a sink that it may not touch.
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spares: $total cells in [llength $clusters] groups of clusters"
    return $total
}
