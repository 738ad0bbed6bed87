# top scan segments
# The RTL already links engine chains 3k to 3k + 2 behind scan_in[k]. Each top chain k gets a segment of the top's
# own core flops between scan_in[k] and its first engine chain, drawn from the strip of the die over that engine's
# column, and chain 27 holds the ring domain's flops alone. Chains invert at every SDFH stage.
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

# the net that reaches the engine pin behind a port, through any buffers that placement put on the way
proc engine_feed {net} {
    while {1} {
        set engine_pins {}
        set cells {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[[[$term getInst] getMaster] isBlock]} {
                lappend engine_pins $term
            } else {
                lappend cells [$term getInst]
            }
        }
        if {[llength $engine_pins] == 1 && [llength $cells] == 0} {
            return [list $net [lindex $engine_pins 0]]
        }
        if {[llength $engine_pins] > 0 || [llength $cells] != 1} {
            error "scan: [$net getName] feeds [llength $engine_pins] engine pins and [llength $cells] cells"
        }
        set outputs {}
        foreach term [[lindex $cells 0] getITerms] {
            if {[$term isOutputSignal]} {
                lappend outputs [$term getNet]
            }
        }
        set net [lindex $outputs 0]
    }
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

    # strips west to east, one for each core chain, given to chains by the column of their first engine chain
    set flops {}
    foreach inst [domain_flops clk] {
        lappend flops [list $inst [lindex [inst_center $inst] 0]]
    }
    set flops [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set engine [expr {$chain * $engine_chains_per_top_chain / $engine_chains}]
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

        # the segment goes between the port and the engine pin that the port fed
        lassign [engine_feed [port_net "scan_in\[$chain\]"]] net engine_pin
        $engine_pin disconnect
        $engine_pin connect [link_segment $net $segment]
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
    puts "scan: $total core flops in $core_chains top segments of at most $longest, [llength $segment] ring flops in chain $chain"
}
