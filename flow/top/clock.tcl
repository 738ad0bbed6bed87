# engine tree delay, the shortest and the longest, from the min and max clock tree paths of the clock pin in the
# engine's view, at the given input slew
proc engine_tree_delay {lib_file clock_pin slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
        error "clock: no pin $clock_pin in $lib_file"
    }
    set delays {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
        if {![regexp -start $start $pattern $text -> template values]} {
            error "clock: no ${kind}_clock_tree_path on $clock_pin in $lib_file"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend delays [lindex $values 0]
            continue
        }
        if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
            error "clock: no template $template in $lib_file"
        }
        lappend delays [interpolate [split $index ,] $values $slew]
    }
    return $delays
}

proc interpolate {index values at} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $at > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# early and late arrival of the rising clock edge at a pin, in one corner
proc clock_edge_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Insertion delay at the engine clock pins, the engine registers behind them and the top's own registers, for each
# corner, with the engine's tree from that corner's view. The engine registers span the pins' arrivals plus the
# engine's shortest and longest tree, and the top's registers are held against the middle of that span.
proc report_engine_clocks {file clock views} {
    set registers [::clock_arrival::sinks $clock]
    set channel [open $file a]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set pins {}
        set slews {}
        foreach pin [get_pins -quiet u_engine*/$clock] {
            set edge [clock_edge_at $pin $corner]
            if {![llength $edge]} continue
            lappend pins [expr {[tcl::mathop::+ {*}$edge] / 2}]
            lappend slews [get_property $pin slew_max]
        }
        if {![llength $pins] || ![dict exists $views $corner] || ![dict exists $registers $corner]} continue
        set slew [tcl::mathfunc::max {*}$slews]
        lassign [engine_tree_delay [dict get $views $corner] $clock $slew] tree_min tree_max
        set pin_low [tcl::mathfunc::min {*}$pins]
        set pin_high [tcl::mathfunc::max {*}$pins]
        set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
        set times [dict values [dict get $registers $corner]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set reference [expr {$pin_mean + ($tree_min + $tree_max) / 2}]
        puts $channel [format "clock %s %s engine_pins %d: insertion %.1f to %.1f ps, skew %.1f, slew %.1f" $clock $corner \
            [llength $pins] $pin_low $pin_high [expr {$pin_high - $pin_low}] $slew]
        puts $channel [format "clock %s %s engine_registers: %.1f to %.1f ps (engine tree %.1f to %.1f)" $clock $corner \
            [expr {$pin_low + $tree_min}] [expr {$pin_high + $tree_max}] $tree_min $tree_max]
        puts $channel [format "clock %s %s top_registers %d: insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
            $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
        puts $channel [format "clock %s %s top_to_engine_registers: top mean %+.1f ps, top registers %+.1f to %+.1f ps from the engine registers' middle" \
            $clock $corner [expr {$mean - $reference}] [expr {$low - $reference}] [expr {$high - $reference}]]
    }
    close $channel
}

# insertion delay and spread of a clock with no engine behind it, for each corner
proc report_top_clock {file clock} {
    set channel [open $file a]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $channel [format "clock %s %s top_registers %d: insertion %.1f to %.1f ps, spread %.1f" \
            $clock $corner [llength $times] $low $high [expr {$high - $low}]]
    }
    close $channel
}

# engine trunk
# The spine carries a trunk of its own to the eight engine clock pins, symmetric about the middle of the die: a pair
# of centre buffers at the middle of the spine, fed from the clock port's net beside the root of the top's tree, a
# buffer between the two engine columns of each half, and a buffer at the middle of each column, halfway between
# the column's two engine pins. The engine pins are taken off the clock net before the top's tree is built, so the
# tree builder neither hangs them at its leaves nor moves the trunk.
proc place_trunk_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [buffer_term $inst output] connect $net
    return $inst
}

proc buffer_term {inst direction} {
    foreach term [$inst getITerms] {
        if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
            return $term
        }
    }
}

proc buffer_net {inst} {
    [buffer_term $inst output] getNet
}

proc build_engine_trunk {clock_port detached master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $clock_port] getNet]

    # engine clock pins by column, west to east
    set pins {}
    foreach pin $detached {
        lassign $pin inst name
        set term [$inst findITerm $name]
        lassign [term_center $term] x y
        lappend pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $term]
    }
    if {[llength $pins] != 8} {
        error "clock: expected 8 engine clock pins, found [llength $pins]"
    }
    set pins [lsort -real -index 0 $pins]
    set spine_middle [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / 8.0}]
    set columns {}
    foreach {first second} $pins {
        if {abs([lindex $first 0] - [lindex $second 0]) > 1.0} {
            error "clock: engine clock pins at x [lindex $first 0] and [lindex $second 0] are not one above the other"
        }
        lappend columns [list [lindex $first 0] [lindex $first 2] [lindex $second 2]]
    }
    set middle [expr {([lindex $columns 0 0] + [lindex $columns 3 0]) / 2}]

    # column buffers between each column's two pins
    set column_buffers {}
    foreach column $columns index {0 1 2 3} {
        lassign $column x south north
        set buffer [place_trunk_buffer clk_trunk_column$index $master $x $spine_middle]
        foreach term [list $south $north] {
            $term connect [buffer_net $buffer]
        }
        lappend column_buffers $buffer
    }

    # half buffers between two columns, and a centre buffer for each half
    set centres {}
    foreach side {west east} pair [list [lrange $column_buffers 0 1] [lrange $column_buffers 2 3]] \
        pair_columns [list [lrange $columns 0 1] [lrange $columns 2 3]] {
        set x [expr {([lindex $pair_columns 0 0] + [lindex $pair_columns 1 0]) / 2}]
        set half [place_trunk_buffer clk_trunk_$side $master $x $spine_middle]
        foreach buffer $pair {
            [buffer_term $buffer input] connect [buffer_net $half]
        }
        set centre [place_trunk_buffer clk_trunk_centre_$side $master $middle $spine_middle]
        [buffer_term $half input] connect [buffer_net $centre]
        [buffer_term $centre input] connect $port_net
        lappend centres $centre
    }
    puts [format "clock: engine trunk along the spine at y %.2f um, columns at x %s um" \
        $spine_middle [join [lmap column $columns {format %.1f [lindex $column 0]}] ", "]]
    return $centres
}

# A buffer put between a pin and its net, beside the pin, adds delay ahead of that pin alone.
proc delay_ahead_of {term master name} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    lassign [term_center $term] x y
    $inst setLocation [expr {$x - [$cell getWidth]}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [$term getNet]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    $term disconnect
    $term connect $out
    [buffer_term $inst output] connect $out
    [buffer_term $inst input] connect $net
    return $inst
}

# mean latency of the top's registers, and the latency of the engine registers behind the engine pins: the pins'
# mean arrival plus the middle of the engine's shortest and longest tree, in the session's first corner
proc register_latencies {clock lib_file} {
    set corner [[lindex [sta::scenes] 0] name]
    estimate_parasitics -placement
    set pins {}
    set slews {}
    foreach pin [get_pins u_engine*/$clock] {
        lassign [clock_edge_at $pin $corner] early late
        lappend pins [expr {($early + $late) / 2}]
        lappend slews [get_property $pin slew_max]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set slew [tcl::mathfunc::max {*}$slews]
    lassign [engine_tree_delay $lib_file $clock $slew] tree_min tree_max
    set tree [expr {($tree_min + $tree_max) / 2}]
    set top [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    list $top_mean [expr {$pin_mean + $tree}] $pin_mean
}

# Delay buffers go ahead of the root of the top's tree while its registers are early, or ahead of both centre
# buffers of the engine trunk while the engine registers are, until the gap would grow with one more. The top's
# registers are aimed the allowance after the engine registers' middle.
proc level_with_engines {clock lib_file centres master allowance} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    lassign [register_latencies $clock $lib_file] top engine pins
    puts [format "clock: top registers %.1f ps, engine pins %.1f ps, engine registers %.1f ps" $top $pins $engine]
    set gap [expr {$engine + $allowance - $top}]
    if {$gap > 0} {
        set side top
        set terms {}
        foreach term [$port_net getITerms] {
            if {[lsearch -exact $centres [$term getInst]] < 0} {
                lappend terms $term
            }
        }
    } else {
        set side engine
        set terms [lmap centre $centres {buffer_term $centre input}]
    }
    for {set count 1} {$count <= 16} {incr count} {
        set added {}
        foreach term $terms {
            lappend added [delay_ahead_of $term $master clk_delay_${side}_${count}_[llength $added]]
        }
        lassign [register_latencies $clock $lib_file] top engine pins
        set next [expr {$engine + $allowance - $top}]
        if {abs($next) >= abs($gap)} {
            foreach inst $added {
                remove_delay $inst
            }
            lassign [register_latencies $clock $lib_file] top engine pins
            break
        }
        set gap $next
        puts [format "clock: %d delay buffers ahead of the %s side, gap %+.1f ps" $count $side $gap]
    }
    puts [format "clock: top registers %.1f ps, engine pins %.1f ps, engine registers %.1f ps" $top $pins $engine]
}

proc remove_delay {inst} {
    set input [[buffer_term $inst input] getNet]
    set output [buffer_net $inst]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
