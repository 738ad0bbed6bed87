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

set missing 0
foreach file [list $top_netlist $block_netlist $top_spef $block_spef $sdc {*}$libs] {
    if {![file readable $file]} {
        fail "missing $file"
        set missing 1
    }
}
if {$missing} {
    puts "FLAT FAIL"
    exit 1
}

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

# slack
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
puts "flat: setup WNS $setup ps, hold WNS $hold ps"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
if {$setup < 0} {
    fail "setup WNS $setup ps"
}
if {$hold < 0} {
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
puts "FLAT PASS"
