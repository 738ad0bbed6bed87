set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# both corners on the routed layout, couplings kept for their sums
define_corners ss ff
foreach lib $::env(LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_db $::env(CROSSTALK_DB)
set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(CROSSTALK_SPEF)
foreach corner {ss ff} {
    read_spef -corner $corner -keep_capacitive_coupling $spef
}
# a hook, by which the failure test empties a report
if {[info exists ::env(CROSSTALK_HOOK)] && $::env(CROSSTALK_HOOK) ne ""} {
    source $::env(CROSSTALK_HOOK)
}

# classes: name, pattern of the start, pattern of the end; an end in none of them is rest
set classes $::env(CROSSTALK_CLASSES)
set class_names [concat [lmap {name from to} $classes {set name}] rest]
set checks {setup_ss {ss max} hold_ff {ff min}}

proc classes_of {start end} {
    set found {}
    foreach {name from to} $::classes {
        if {($from ne "" && [regexp -- $from $start]) || ($to ne "" && [regexp -- $to $end])} {
            lappend found $name
        }
    }
    if {![llength $found]} {
        return rest
    }
    return $found
}

# every end with the slack and start of its worst path
proc read_ends {scene side} {
    set found {}
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $found $end] && [lindex [dict get $found $end] 0] <= $slack} {
            continue
        }
        dict set found $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
    if {![dict size $found]} {
        error "crosstalk: no $side ends at $scene"
    }
    return $found
}

# per check: every end, and per class its worst end, its count of ends and of failing ends
proc read_checks {reading} {
    foreach {check where} $::checks {
        set ends [read_ends {*}$where]
        dict set ::ends $reading $check $ends
        foreach name $::class_names {
            dict set ::worst $reading $check $name {"" "" 0 0}
        }
        dict for {end figures} $ends {
            lassign $figures slack start
            foreach name [classes_of $start $end] {
                lassign [dict get $::worst $reading $check $name] least least_end count failing
                incr count
                if {$slack < 0} {
                    incr failing
                }
                if {$least eq "" || $slack < $least} {
                    set least $slack
                    set least_end $end
                }
                dict set ::worst $reading $check $name [list $least $least_end $count $failing]
            }
        }
    }
    foreach name $::class_names {
        set count 0
        foreach check [dict keys $::checks] {
            incr count [lindex [dict get $::worst $reading $check $name] 2]
        }
        if {$count == 0} {
            error "crosstalk: class $name has no ends in reading $reading"
        }
    }
}

# earliest and latest arrival of each clock at its register pins, rising edges
proc read_clocks {reading} {
    foreach scene {ss ff} {
        with_output_to_variable text {report_clock_latency -scenes $scene -digits 1}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set start [string first "Clock $name\n" $text]
            set rise [string first "rise -> rise" $text $start]
            set fall [string first "fall -> fall" $text $rise]
            if {$fall < 0} {
                set fall end
            }
            set block [string range $text $rise $fall]
            set number {(-?[0-9]+\.[0-9]+)}
            if {$start < 0 || $rise < 0
                || ![regexp "$number +$number latency\n *$number skew" $block -> early late skew]} {
                error "crosstalk: clock latency of $name at $scene unparsed"
            }
            dict set ::clock_figures $name $scene $reading [list $early $late $skew]
        }
    }
}

# wire and coupled capacitance of the given nets (fF)
proc coupled_share {nets} {
    with_output_to_variable text {report_net_couplings $nets}
    set wire 0.0
    set coupled 0.0
    set count 0
    foreach {line total part} [regexp -all -inline -line {^Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text] {
        set wire [expr {$wire + $total}]
        set coupled [expr {$coupled + $part}]
        incr count
    }
    if {$count == 0} {
        error "crosstalk: net couplings unparsed"
    }
    list $count $wire $coupled
}

# nets along the worst late path into an end
proc path_nets {end} {
    if {[string first / $end] < 0} {
        set object [get_ports $end]
    } else {
        set object [get_pins $end]
    }
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to $object] 0]
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
            lappend nets [get_nets -of_objects $pin]
        }
    }
    return $nets
}

# readings
set aim {-share 1 -early 1 -stacks 0 -ports 1}
set readings {
    tables  "set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 1"
    term    "set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 1"
    wires   "the term with set_signoff_parts -fitted_terms 0"
    doubled "the tables on the same parasitics read with each coupling doubled on late edges and left out on early ones"
}

set_signoff_aim {*}$aim -coupling 1
read_checks tables
read_clocks tables

# coupled share of the wires: all nets, and the layout's clock nets
with_output_to_variable text {report_net_couplings}
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text -> design_wire design_coupled]} {
    error "crosstalk: design couplings unparsed"
}
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
if {![llength $clock_nets]} {
    error "crosstalk: the layout has no clock nets"
}
set clock_couplings [coupled_share [get_nets $clock_nets]]

set_signoff_aim {*}$aim -coupling 2
read_checks term
read_clocks term
foreach name [lrange $class_names 0 end-1] {
    set end [lindex [dict get $worst term setup_ss $name] 1]
    if {$end ne ""} {
        dict set class_couplings $name [concat [list $end] [coupled_share [path_nets $end]]]
    }
}

set_signoff_parts -fitted_terms 0
read_checks wires
read_clocks wires
set_signoff_parts -fitted_terms 1

# The couplings are read again as grounded capacitance, twice their value on the late side and none on the early
# side, the bound of a neighbour that switches against the edge or with it.
set_signoff_aim {*}$aim -coupling 1
foreach corner {ss ff} {
    read_spef -corner $corner -max -coupling_reduction_factor 2 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
}
read_checks doubled
read_clocks doubled

# report
set report $::env(CROSSTALK_REPORT)
set out [open $report.new w]
puts $out "level [[ord::get_db_block] getName]"
puts $out "layout $::env(CROSSTALK_DB)"
puts $out "parasitics $spef"
foreach {reading text} $readings {
    puts $out [format "reading %-8s %s" $reading $text]
}

puts $out "\nworst end of each class under the term, and the same end in the tables (ps)"
puts $out [format "%-4s %-16s %-9s %9s %9s %9s %9s  %s" "" class check tables term change failing end]
foreach name $class_names {
    foreach check [dict keys $checks] {
        lassign [dict get $worst term $check $name] slack end count failing
        set before -
        set change -
        if {$end eq ""} {
            set slack -
            set end none
        } elseif {[dict exists $ends tables $check $end]} {
            set before [format %.1f [lindex [dict get $ends tables $check $end] 0]]
            set change [format %.1f [expr {$slack - $before}]]
        }
        if {$slack ne "-"} {
            set slack [format %.1f $slack]
        }
        puts $out [format "%-4s %-16s %-9s %9s %9s %9s %9s  %s" end $name $check $before $slack $change \
            $failing/$count $end]
    }
}

puts $out "\nworst slack of each class in each reading (ps)"
puts $out [format "%-5s %-16s %-9s %9s %9s %9s %9s" "" class check tables term wires doubled]
foreach name $class_names {
    foreach check [dict keys $checks] {
        set figures {}
        foreach reading [dict keys $readings] {
            set slack [lindex [dict get $worst $reading $check $name] 0]
            lappend figures [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
        }
        puts $out [format "%-5s %-16s %-9s %9s %9s %9s %9s" worst $name $check {*}$figures]
    }
}

puts $out "\nclock arrival at the register pins, earliest, latest and their spread (ps)"
puts $out [format "%-5s %-10s %-6s %-8s %9s %9s %9s" "" clock corner reading early late spread]
dict for {clock corners} $clock_figures {
    dict for {corner figures} $corners {
        dict for {reading values} $figures {
            puts $out [format "%-5s %-10s %-6s %-8s %9.1f %9.1f %9.1f" clock $clock $corner $reading {*}$values]
        }
    }
}

puts $out "\ncoupled share of the wire capacitance at SS (fF)"
puts $out [format "%-8s %-16s %7s %11s %11s %6s  %s" "" nets count wire coupled share path]
set share [expr {100.0 * $design_coupled / $design_wire}]
puts $out [format "%-8s %-16s %7s %11.1f %11.1f %5.1f%%" coupling design - $design_wire $design_coupled $share]
lassign $clock_couplings count wire coupled
puts $out [format "%-8s %-16s %7d %11.1f %11.1f %5.1f%%" coupling clock_nets $count $wire $coupled \
    [expr {100.0 * $coupled / $wire}]]
dict for {name figures} $class_couplings {
    lassign $figures end count wire coupled
    puts $out [format "%-8s %-16s %7d %11.1f %11.1f %5.1f%%  %s" coupling $name $count $wire $coupled \
        [expr {100.0 * $coupled / max($wire, 1e-9)}] $end]
}
close $out
file rename -force $report.new $report
puts "crosstalk: $report written in [expr {[clock seconds] - $started}] s"
