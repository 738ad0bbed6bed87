proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "flat: FAIL $name is not set"
        puts "FLAT FAIL"
        exit 1
    }
    return $default
}

proc fail {text} {
    lappend ::failures $text
    puts "flat: FAIL $text"
}

proc ps {seconds} {
    format %.1f [expr {[sta::time_sta_ui $seconds]}]
}

set failures {}
set started [clock seconds]

# inputs
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set block_netlist [setting FLAT_BLOCK_NETLIST]
set block_spef [setting FLAT_BLOCK_SPEF]
set block_master [setting FLAT_BLOCK me_engine]
set top [setting FLAT_TOP me_top]
set sdc [setting FLAT_SDC]
set libs [setting FLAT_LIBS]
set clock_name [setting FLAT_CLOCK clk]
set latency_limit [setting FLAT_LATENCY_LIMIT 650]
set skew_limit [setting FLAT_SKEW_LIMIT 120]
set pending_file [setting FLAT_PENDING]
set pending_key [setting FLAT_PENDING_KEY]

set missing 0
foreach file [list $top_netlist $block_netlist $top_spef $block_spef $sdc $pending_file {*}$libs] {
    if {![file readable $file]} {
        fail "missing $file"
        set missing 1
    }
}
if {$missing} {
    puts "FLAT FAIL"
    exit 1
}

# The pending list's row under this top's key, if any, lists its setup miss with its figure, in the words "setup at
# SS -X ps at N ends". It covers a negative setup WNS alone, and no miss worse than X or at more than N ends: hold,
# insertion delay, skew and annotation fail under it too, and so does the row itself when setup is met, since a row
# under which nothing fails must go.
set pending_row ""
set pending_channel [open $pending_file]
foreach line [split [read $pending_channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $pending_key} {
        set pending_row [string trim [string range [string trim $line] [string length $pending_key] end]]
        if {$pending_row eq ""} {
            set pending_row "(no reason given)"
        }
    }
}
close $pending_channel
set opens {}

# design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set blocks [get_cells * -filter "ref_name == $block_master"]
if {[llength $blocks] == 0} {
    fail "$top holds no instance of $block_master"
}

# parasitics, the top's own and one copy of the block's for each instance
read_spef $top_spef
foreach block $blocks {
    read_spef -path [get_full_name $block] $block_spef
}

# A driver without parasitics is timed as if its wire were ideal, so any that drives a load fails the run. Outputs
# that drive nothing, such as unused carry outputs, are passed by.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr bare
        if {$bare <= 5} {
            puts "flat: $name drives a load and has no parasitics"
        }
    }
}
if {$bare} {
    fail "$bare drivers of loaded nets have no parasitics"
}

# constraints
# The helper that the SDC sources places port delays against the mean register arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The fakeram views exist at the typical corner only, so their arcs carry 10% in place of 5%, as inside the engine.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# settings of the timer that runs this script
set hook [setting FLAT_HOOK none]
if {$hook ne "none"} {
    source $hook
}

puts "flat: $top with [llength $blocks] instances of $block_master, read in [expr {[clock seconds] - $started}] s"

# slack; a path's slack property is in the SDC's unit, ps
# The tests below read the unrounded figures, so that a miss under 0.05 ps is not printed as -0.0 and passed.
set setup_raw [sta::worst_slack_cmd max]
set hold_raw [sta::worst_slack_cmd min]
set setup [ps $setup_raw]
set hold [ps $hold_raw]
puts "flat: setup WNS $setup ps, hold WNS $hold ps"
foreach {side name} {max setup min hold} {
    set ends {}
    set ports 0
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set end [get_full_name [get_property $path endpoint]]
            lappend ends $end
            if {[llength $ends] <= 30} {
                puts "flat: $name miss [format %.1f $slack] ps at $end"
            }
            if {[llength [get_ports -quiet $end]]} {
                incr ports
            }
            set total [expr {$total + $slack}]
        }
    }
    set ${name}_ends [llength $ends]
    if {[llength $ends]} {
        puts "flat: $name misses at [llength $ends] ends ($ports of them ports), [format %.1f $total] ps in all,\
              worst first:\
              [join [lrange $ends 0 5] {, }][expr {[llength $ends] > 6 ? ", ..." : ""}]"
    }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
if {$setup_raw < 0} {
    if {$pending_row eq ""} {
        fail "setup WNS $setup ps, and $pending_file lists no $pending_key"
    } elseif {![regexp {setup at SS (-[0-9]+(?:\.[0-9]+)?) ps at ([0-9]+) ends} $pending_row -> listed_wns listed_ends]} {
        fail "setup WNS $setup ps, and the row $pending_key names no figure (\"setup at SS -X ps at N ends\")"
    } elseif {$setup < $listed_wns - 0.05 || $setup_ends > $listed_ends} {
        fail "setup WNS $setup ps at $setup_ends ends, worse than the row $pending_key names\
              ($listed_wns ps at $listed_ends ends)"
    } else {
        lappend opens "setup WNS $setup ps"
        puts "flat: OPEN setup WNS $setup ps at $setup_ends ends, listed in $pending_file under $pending_key:\
              $pending_row"
    }
} elseif {$pending_row ne ""} {
    fail "$pending_file lists $pending_key, but setup WNS is $setup ps: nothing fails under the row"
}
if {$hold_raw < 0} {
    fail "hold WNS $hold ps"
}

# clock latency at every register
# Late arrivals give the insertion delay and early ones the other end of the skew, both derated, from the
# clock port through its driving cell. Clock pins are grouped by the engine that holds them. The fakeram views
# declare their clock pins as register clocks, so the memories count among them, and the limits are held over
# all of them. The figures of the flip-flops alone are printed beside them.
set clock [get_clocks $clock_name]
set rise [lindex [$clock waveform] 0]

proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* (clock prop)*" [$path tag]]} continue
        set time [$path arrival]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc widen {group late early pin} {
    global latest earliest count
    if {![info exists count($group)]} {
        set count($group) 0
        set latest($group) [list $late $pin]
        set earliest($group) [list $early $pin]
    }
    incr count($group)
    if {$late > [lindex $latest($group) 0]} {
        set latest($group) [list $late $pin]
    }
    if {$early < [lindex $earliest($group) 0]} {
        set earliest($group) [list $early $pin]
    }
}

set block_names [lmap block $blocks { get_full_name $block }]
set unclocked 0
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    widen [expr {$owner in $block_names ? $owner : $top}] $late $early $name
    widen flops $late $early $name
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        widen memories $late $early $name
    } else {
        widen flipflops $late $early $name
    }
}
# The SDC places the core ports' delays against the clock pin nearest the mean arrival of the registers that the
# timer sees: across the hierarchy that is another pin than at the top alone, whose delays the sign-off command uses.
if {[info exists ::core_arrival] && [set index [lsearch $::core_arrival -reference_pin]] >= 0} {
    set reference [lindex $::core_arrival [expr {$index + 1}]]
    set late [arrival $reference max]
    set early [arrival $reference min]
    if {$late eq "" || $early eq ""} {
        fail "the core ports' reference pin [get_full_name $reference] has no propagated $clock_name arrival"
    } else {
        puts "flat: core ports' delays against [get_full_name $reference], clocked at\
              [ps [expr {$early - $rise}]] to [ps [expr {$late - $rise}]] ps"
    }
}
if {$unclocked} {
    fail "$unclocked register clock pins have no propagated $clock_name arrival"
}

proc latency_line {group} {
    global latest earliest count rise
    lassign $latest($group) late late_pin
    lassign $earliest($group) early early_pin
    list [ps [expr {$early - $rise}]] [ps [expr {$late - $rise}]] [ps [expr {$late - $early}]] $late_pin $early_pin
}

foreach group [list $top {*}$block_names] {
    if {![info exists count($group)]} {
        puts "flat: $group: no register on $clock_name"
        continue
    }
    lassign [latency_line $group] first last skew
    puts "flat: $group: $count($group) registers, insertion delay $first to $last ps, skew $skew ps"
}
if {![info exists count(flops)]} {
    fail "no flop on $clock_name"
} else {
    lassign [latency_line flops] first insertion skew late_pin early_pin
    puts "flat: all $count(flops) flops on $clock_name: insertion delay $first to $insertion ps, skew $skew ps"
    puts "flat:   latest $late_pin, earliest $early_pin"
    foreach group {flipflops memories} {
        if {[info exists count($group)]} {
            lassign [latency_line $group] first last spread
            puts "flat: $count($group) $group alone: insertion delay $first to $last ps, skew $spread ps"
        }
    }
    if {$insertion > $latency_limit} {
        fail "insertion delay $insertion ps, over $latency_limit ps"
    }
    if {$skew > $skew_limit} {
        fail "skew $skew ps, over $skew_limit ps"
    }
}

puts "flat: [expr {[clock seconds] - $started}] s in all"
if {[llength $failures]} {
    puts "FLAT FAIL"
    exit 1
}
if {[llength $opens]} {
    puts "FLAT OPEN"
    exit 0
}
puts "FLAT PASS"
