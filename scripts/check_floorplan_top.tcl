set def $::env(CHECK_DEF)
set settings $::env(CHECK_SETTINGS)
set report $::env(CHECK_REPORT)
source $settings

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set lines {}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        lappend ::lines "PASS $name: $detail"
    } else {
        incr ::failed
        lappend ::lines "FAIL $name: $detail"
    }
}

proc box {object} {
    if {[catch {$object getBBox} b]} {
        set b $object
    }
    list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

# scan chains
# Each chain is traced from its scan input through the SI and QN pins of the flops and through buffers, and across
# each engine from its scan input to the scan output of the same chain, which counts that engine chain's flops as
# traced in the engine's own layout, to its scan output. Every flop of a chain is on one clock.
# the scan pins that a net reaches directly or through buffers and inverters, and whether it reaches a port
proc scan_loads {net port} {
    set found {}
    set ends 0
    if {[$port getNet] eq $net} {
        set ends 1
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {([string match SDFH* [$master getName]] && $pin eq "SI") || ([$master isBlock] && [string match scan_in* $pin])} {
            lappend found $term
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [scan_loads [$out getNet] $port] more more_ends
                    lappend found {*}$more
                    set ends [expr {$ends || $more_ends}]
                }
            }
        }
    }
    list $found $ends
}

# the clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_root {term} {
    set net [$term getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach input [[$other getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# {ended length own_flops clocks fault} of one chain
proc trace_chain {chain block_chains limit} {
    set block [ord::get_db_block]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        return [list 0 0 0 {} "chain $chain has no ports"]
    }
    set net [$in_port getNet]
    set length 0
    set own 0
    set clocks {}
    while {$net ne "NULL" && $length <= $limit} {
        lassign [scan_loads $net $out_port] loads ends
        if {$ends && ![llength $loads]} {
            return [list 1 $length $own [lsort -unique $clocks] ""]
        }
        if {[llength $loads] != 1 || $ends} {
            return [list 0 $length $own $clocks "chain $chain forks or stops at [$net getName] ([llength $loads] scan pins)"]
        }
        set term [lindex $loads 0]
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            regexp {^scan_in\[(\d+)\]$} $pin -> inner
            if {![dict exists $block_chains $inner]} {
                return [list 0 $length $own $clocks "chain $chain enters [$inst getName] chain $inner of unknown length"]
            }
            incr length [dict get $block_chains $inner]
            lappend clocks [clock_root [$inst findITerm clk]]
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        } else {
            incr length
            incr own
            lappend clocks [clock_root [$inst findITerm CLK]]
            set net [[$inst findITerm QN] getNet]
        }
    }
    return [list 0 $length $own $clocks "chain $chain runs on past $limit"]
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

# The engine's own layout is read in a session of its own, which writes its chain lengths for the top's check.
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
    set channel [open $::env(CHECK_CHAINS_OUT) w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_chain $chain {} $flops] ended length own clocks fault
        puts $channel [expr {$ended ? "$chain $length" : "$chain fault $fault"}]
    }
    close $channel
    exit 0
}

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set middle [expr {($die_x0 + $die_x1) / 2}]

# outline
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $outline_ratio) <= 0.02 * $outline_ratio}] \
    [format "%.2f x %.2f um, width over height %.3f (target %.1f)" $die_width $die_height $ratio $outline_ratio]

# engines: four in the south row in R0, four in the north row in MX, column by column one above the other
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend engines $inst
    }
}
set placed_ok [expr {[llength $engines] == 8}]
set bad {}
foreach inst $engines {
    set name [$inst getName]
    if {![regexp {^u_engine(\d)$} $name -> index]} {
        lappend bad "$name is no engine"
        continue
    }
    set south [expr {$index < 4}]
    set want [expr {$south ? "R0" : "MX"}]
    lassign [box $inst] x0 y0 x1 y1
    set engine_box($index) [list $x0 $y0 $x1 $y1]
    if {[$inst getOrient] ne $want} {
        lappend bad "$name [$inst getOrient], not $want"
    }
    if {$south && abs($y0 - $core_y0) > 0.01 || !$south && abs($y1 - $core_y1) > 0.01} {
        lappend bad [format "%s off its row at y %.2f to %.2f um" $name $y0 $y1]
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend bad "$name [$inst getPlacementStatus]"
    }
}
for {set index 0} {$index < 4} {incr index} {
    if {![info exists engine_box($index)] || ![info exists engine_box([expr {$index + 4}])]} continue
    if {abs([lindex $engine_box($index) 0] - [lindex $engine_box([expr {$index + 4}]) 0]) > 0.01} {
        lappend bad "u_engine$index and u_engine[expr {$index + 4}] not one above the other"
    }
}
verdict engines [expr {$placed_ok && ![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad ", "] : "u_engine0 to u_engine3 in R0 on the south edge of the core, u_engine4 to u_engine7 in MX on the north edge, fixed, in columns"}]

# channels between neighbouring engines of a row
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {![info exists engine_box($west)] || ![info exists engine_box($east)]} continue
        set gap [expr {[lindex $engine_box($east) 0] - [lindex $engine_box($west) 2]}]
        verdict "channel u_engine$west u_engine$east" [expr {$gap > 0 && $gap <= $channel_limit + 1e-3}] \
            [format "%.2f um (at most %.1f)" $gap $channel_limit]
    }
}

# pin sides
# Fill and base on the west edge, predictors and results on the north edge east of the engines, the ring on the
# south edge west of the engines, and clocks, resets and test through the middle channel of the south row.
set east_of_engines [lindex $engine_box(3) 2]
set west_of_engines [lindex $engine_box(0) 0]
set channel_left [lindex $engine_box(1) 2]
set channel_right [lindex $engine_box(2) 0]
set sides [list \
    {fill_* base_*} west 0 $die_height \
    {pred_* result_*} north $east_of_engines $die_x1 \
    {ring_in_* ring_out_*} south 0 $west_of_engines \
    {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out*} south $channel_left $channel_right]
set misplaced {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {patterns edge from to} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
                break
            }
        }
        if {$side ne ""} break
    }
    if {$side eq ""} {
        lappend unplaced $name
        continue
    }
    incr count
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box $shape] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            switch $side {
                west { set ok [expr {$x0 <= $die_x0 + 1e-3 && $y >= $from && $y <= $to}] }
                north { set ok [expr {$y1 >= $die_y1 - 1e-3 && $x >= $from && $x <= $to}] }
                south { set ok [expr {$y0 <= $die_y0 + 1e-3 && $x >= $from && $x <= $to}] }
            }
            if {!$ok} {
                lappend misplaced $name
            }
            if {$name eq "clk"} {
                set clock_x $x
            }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unplaced]}] \
    [expr {[llength $misplaced] || [llength $unplaced] ? "off their side: [lrange $misplaced 0 9], with no side: [lrange $unplaced 0 9]" \
        : "$count signal pins, each on its interface's side"}]
verdict clock_pin [expr {[info exists clock_x] && abs($clock_x - $middle) <= ($channel_right - $channel_left) / 2}] \
    [format "clk at x = %.2f um, middle of the south edge %.2f um" [expr {[info exists clock_x] ? $clock_x : -1}] $middle]

# routing layers: signal wires and pins up to the top signal layer, the supply mesh above it
lassign [split $routing_layers -] lowest highest
set highest_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
# The database gives wires no layer by shape, so the layers of the signal routes come from the DEF's NETS section.
set above {}
set section ""
set channel [open $def]
while {[gets $channel line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS|END)\s} $line -> word]} {
        set section [expr {$word eq "END" ? "" : $word}]
        continue
    }
    if {$section ne "NETS"} continue
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $line] {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $highest_level} {
            lappend above $net_name
        }
    }
}
close $channel
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $highest_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
verdict signal_layers [expr {![llength $above]}] \
    [expr {[llength $above] ? "above $highest: [lrange [lsort -unique $above] 0 9]" : "signal wires and pins on $routing_layers and below"}]
set mesh {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && ![$shape isVia]} {
                dict set mesh [$layer getName] 1
            }
        }
    }
}
verdict supply_layers [expr {[dict exists $mesh M8] && [dict exists $mesh M9]}] \
    "supply straps on [join [lsort [dict keys $mesh]] {, }]"

# scan chains
set engine_chain_length {}
set engine_faults {}
if {[info exists ::env(CHECK_ENGINE_CHAINS)] && [file readable $::env(CHECK_ENGINE_CHAINS)]} {
    set channel [open $::env(CHECK_ENGINE_CHAINS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\d+) (\d+)$} $line -> chain length]} {
            dict set engine_chain_length $chain $length
        } else {
            lappend engine_faults $line
        }
    }
    close $channel
}
set engine_lengths [dict values $engine_chain_length]
verdict engine_chains [expr {[llength $engine_lengths] && ![llength $engine_faults]}] \
    [expr {[llength $engine_faults] ? [join [lrange $engine_faults 0 2] "; "] : [llength $engine_lengths] ? \
        "[llength $engine_lengths] chains in each engine, of [tcl::mathfunc::min {*}$engine_lengths] to [tcl::mathfunc::max {*}$engine_lengths] flops" : \
        "no engine chain lengths"}]

set chained 0
set longest 0
set chains_ok 1
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain $engine_chain_length [expr {$flops + 20000}]] ended length own clocks fault
    if {$fault ne ""} {
        lappend faults $fault
    }
    if {!$ended || $length == 0 || $length >= $scan_chain_limit || [llength $clocks] != 1 || "" in $clocks} {
        set chains_ok 0
        if {$ended && ([llength $clocks] != 1 || "" in $clocks)} {
            lappend faults "chain $chain on clocks {$clocks}"
        }
        if {$length >= $scan_chain_limit} {
            lappend faults "chain $chain holds $length flops"
        }
    }
    incr chained $own
    set longest [expr {max($longest, $length)}]
}
verdict scan_chains [expr {$chains_ok && $chained == $flops}] \
    [expr {$chains_ok && $chained == $flops ? \
        "$chain_count chains, the longest $longest flops (under $scan_chain_limit), each on one clock; all $flops of the top's scan flops chained" : \
        "[join [lrange $faults 0 5] {; }]; $chained of the top's $flops scan flops chained"}]

# supply pins of every instance on their nets
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend floating [$inst getName]
            break
        }
    }
}
verdict supplies [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] instances with a floating supply pin, such as [lindex $floating 0]" : "every supply pin on VDD or VSS"}]

set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts "$passed passed, $failed failed"
puts $channel "$passed passed, $failed failed"
close $channel
exit [expr {$failed > 0}]
