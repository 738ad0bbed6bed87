# The platform has no scan insertion that works on ASAP7, so flops are swapped and chained on the database.
# SDFH keeps the plain flop's D, CLK and QN, and loads the inverse of SI while SE is high, so a chain inverts
# at every stage.

proc scan_twin {master} {
    if {[regsub {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} twin]} {
        return $twin
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for their scan twins"
    return $swapped
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains take equal shares of the flops in strips from west to east. Each runs down the west half of its
# strip and back up the east half, row band by row band, so that it starts and ends near the north pins.
proc scan_stitch {chains in_port out_port band} {
    set block [ord::get_db_block]
    set band [expr {int($band * [$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[inst_center $inst]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set longest 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach side [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
            set keyed {}
            foreach flop $side {
                lassign $flop inst x y
                set row [expr {$y / $band}]
                if {$direction eq "down"} {
                    set row [expr {-$row}]
                }
                lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
            }
            foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
                lappend order [lindex $flop 0]
            }
        }

        set net [port_net "$in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }

        # the chain's last flop takes over the scan output from the tie-off of the RTL
        set port [$block findBTerm "$out_port\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $net
        if {$tied ne "NULL"} {
            remove_dead_driver $tied
        }
        set longest [expr {max($longest, [llength $order])}]
    }
    puts "scan: $total flops in $chains chains, the longest $longest"
    return $longest
}

proc remove_dead_driver {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend inputs [$term getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_driver $input
            }
        }
    }
}
