# top scan segments
# The RTL already links engine chains 3k to 3k + 2 behind scan_in[k]. Each top chain k gets a segment of the top's
# own core flops between its last engine chain and scan_out[k], drawn from the strip of the die over that engine's
# column, and the last chain holds the ring domain's flops alone. Chains invert at every SDFH stage.
# The segment ends the chain because an engine's scan output is late in functional mode, where the engine keeps
# most of the period for it, and the run from an outer column to the pins in the middle of the south edge would
# not fit in what is left.
proc domain_flops {clock_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [get_fanout -from [get_ports $clock_port] -endpoints_only -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# a synchronizer's first stage never ends a chain, so synchronizer flops lead their segment
proc segment_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set row [expr {$y / $band}]
        set first [expr {[string match *_sync.* [$inst getName]] ? 0 : 1}]
        lappend keyed [list $inst $first $row [expr {$row % 2 ? -$x : $x}]]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] { lindex $entry 0 }
}

proc link_segment {net insts} {
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    return $net
}

proc top_scan_stitch {core_chains engine_chains_per_top_chain engine_chains band} {
    set block [ord::get_db_block]
    set band [expr {int($band * [$block getDbUnitsPerMicron])}]

    # The flop of each chain that drives its scan output stands nearest the scan pins, in the middle of the south
    # edge, so that no chain ends with a run across half the die in functional mode. Synchronizer first stages
    # never end a chain.
    set engines 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr engines
        }
    }
    set chains_per_engine [expr {$engine_chains / $engines}]
    set pin_x [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 2}]
    set pin_y [[$block getDieArea] yMin]
    set by_distance {}
    foreach inst [domain_flops clk] {
        if {[string match *_sync.* [$inst getName]]} continue
        lassign [inst_center $inst] x y
        lappend by_distance [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set last_flops [lmap entry [lrange [lsort -integer -index 1 $by_distance] 0 [expr {$core_chains - 1}]] { lindex $entry 0 }]

    # strips west to east, one for each core chain, given to chains by the column of their last engine chain
    set flops {}
    foreach inst [domain_flops clk] {
        if {$inst in $last_flops} continue
        lappend flops [list $inst [lindex [inst_center $inst] 0]]
    }
    set flops [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set engine [expr {(($chain + 1) * $engine_chains_per_top_chain - 1) / $chains_per_engine}]
        lappend chains [list $chain [expr {$engine % 4}]]
    }
    set chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $chains]] { lindex $entry 0 }]

    set total [llength $flops]
    set longest 0
    set index 0
    foreach chain $chains {
        set first [expr {$index * $total / $core_chains}]
        set last [expr {($index + 1) * $total / $core_chains - 1}]
        incr index
        set segment [segment_order [lrange $flops $first $last] $band]
        lappend segment [lindex $last_flops $chain]

        # The segment goes between the engine pin that fed the port and the port. The net left between the engine
        # and the segment takes a name of its own, since a net named as a port bit would read as a second driver of
        # that port in a written netlist.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set net [$port getNet]
        $port disconnect
        $net rename "scan_link_$chain"
        $port connect [link_segment $net $segment]
        set longest [expr {max($longest, [llength $segment])}]
    }

    # ring chain, from its port to the scan output that the RTL ties off
    set chain $core_chains
    set segment [segment_order [domain_flops ring_clk] $band]
    set end [link_segment [port_net "scan_in\[$chain\]"] $segment]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $end
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    puts "scan: [expr {$total + $core_chains}] core flops in $core_chains top segments of at most $longest, [llength $segment] ring flops in chain $chain"
}
