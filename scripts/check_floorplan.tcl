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

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# outline
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $width_over_height) <= 0.02 * $width_over_height}] \
    [format "%.2f x %.2f um, width over height %.3f (target %.1f)" $die_width $die_height $ratio $width_over_height]

# utilization: cells, taps and macros over the core
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.10}] \
    [format "%.1f%% of the core (floorplan %.0f%%, placed at most %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * ($core_utilization + 0.10)}]]

# macro row: nine macros on the south edge, R0 or MY only
set banks {}
set buffers {}
set orient_ok 1
set row_ok 1
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        set orient_ok 0
        lappend bad_orient "[$inst getName] $orient"
    }
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 - $core_y0 > 0.1 || ![string match {*FIRM*} [$inst getPlacementStatus]] && ![string match {*FIXED*} [$inst getPlacementStatus]]} {
        set row_ok 0
    }
    if {[regexp {window(\d)_bank(\d)} [$inst getName] -> window bank]} {
        lappend banks [list $window $bank $x0 $x1]
    } else {
        lappend buffers [list $x0 $x1]
    }
}
verdict macro_count [expr {[llength $banks] == 8 && [llength $buffers] == 1}] \
    "[llength $banks] window banks and [llength $buffers] block buffer"
verdict macro_orientation $orient_ok [expr {$orient_ok ? "all R0 or MY" : [join $bad_orient ", "]}]
verdict macro_row $row_ok "every macro fixed and flush with the south edge of the core"
set middle [expr {($die_x0 + $die_x1) / 2}]
set sides_ok 1
set west_end 0
set east_start $die_x1
foreach bank $banks {
    lassign $bank window number x0 x1
    if {$window == 0} {
        set sides_ok [expr {$sides_ok && $x1 <= $middle}]
        set west_end [expr {max($west_end, $x1)}]
    } else {
        set sides_ok [expr {$sides_ok && $x0 >= $middle}]
        set east_start [expr {min($east_start, $x0)}]
    }
}
foreach buffer $buffers {
    lassign $buffer x0 x1
    set sides_ok [expr {$sides_ok && $x0 >= $west_end - 1e-3 && $x1 <= $east_start + 1e-3}]
}
verdict macro_sides $sides_ok "window 0 in the west half, window 1 in the east half, the block buffer between them"

# channels in front of each pin edge, with the halo and a soft blockage at the mouth
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend blockages [box [$blockage getBBox]]
    }
}
set rows {}
foreach row [$block getRows] {
    lappend rows [box $row]
}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set west [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$west ? $x0 : $x1}]
    set gap [expr {$west ? $x0 - $core_x0 : $core_x1 - $x1}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box $other] ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} continue
        if {$west && $ox1 <= $x0 + 1e-3} {
            set gap [expr {min($gap, $x0 - $ox1)}]
        } elseif {!$west && $ox0 >= $x1 - 1e-3} {
            set gap [expr {min($gap, $ox0 - $x1)}]
        }
    }
    set name [$inst getName]
    verdict "channel $name" [expr {$gap >= $least_channel - 1e-3}] [format "%.2f um in front of the pin edge (least %.1f)" $gap $least_channel]

    set halo [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
        [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    set clear 1
    foreach row $rows {
        if {[overlap $row $halo]} {
            set clear 0
        }
    }
    verdict "halo $name" $clear [format "no placement row within %.2f um" $macro_halo]

    set mouth [expr {$west ? [list [expr {$edge - 1.0}] [expr {$y1 - 1.0}] $edge [expr {$y1 + 1.0}]] \
        : [list $edge [expr {$y1 - 1.0}] [expr {$edge + 1.0}] [expr {$y1 + 1.0}]]}]
    set covered 0
    foreach blockage $blockages {
        if {[overlap $blockage $mouth]} {
            set covered 1
        }
    }
    verdict "mouth $name" $covered "soft placement blockage at the channel mouth"
}

# read registers beside their bank: flops loaded from a bank output through at most two gates
# The block buffer has none, since it loads the current-block register sets across the SAD array.
proc loads_behind {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend found $inst
        } elseif {$depth > 0 && ![string match ICG* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_behind [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
foreach inst $macros {
    if {![regexp {window\d_bank\d} [$inst getName]]} continue
    lassign [box $inst] x0 y0 x1 y1
    set edge [expr {[$inst getOrient] eq "R0" ? $x0 : $x1}]
    set farthest 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {![string match rd_out* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach flop [loads_behind [$term getNet] 2] {
            lassign [box $flop] fx0 fy0 fx1 fy1
            set distance [expr {abs(($fx0 + $fx1) / 2 - $edge) + max(0, ($fy0 + $fy1) / 2 - $y1)}]
            set farthest [expr {max($farthest, $distance)}]
            incr count
        }
    }
    verdict "read registers [$inst getName]" [expr {$count > 0 && $farthest <= $read_register_reach}] \
        [format "%d registers, the farthest %.1f um from the pin edge and mouth (at most %.0f)" $count $farthest $read_register_reach]
}

# signal pins: north edge, pin layer, interface regions, clock at the middle
set region_of {}
foreach {group share pattern} $pin_regions {
    foreach glob $pattern {
        lappend region_of $glob $share
    }
}
set off_edge {}
set off_region {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box $shape] x0 y0 x1 y1
            if {$y1 < $die_y1 - 1e-3 || [[$shape getTechLayer] getName] ne $pin_layer} {
                lappend off_edge $name
            }
            set x [expr {($x0 + $x1) / 2}]
            if {$name eq "clk"} {
                set clock_x $x
                continue
            }
            foreach {glob share} $region_of {
                if {[string match $glob $name]} {
                    lassign $share from to
                    if {$x < $from * $die_width - 0.5 || $x > $to * $die_width + 0.5} {
                        lappend off_region $name
                    }
                    break
                }
            }
        }
    }
}
verdict pin_edge [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? "off the north edge or layer: [lrange $off_edge 0 9]" : "every signal pin on the north edge on $pin_layer"}]
verdict pin_groups [expr {[llength $off_region] == 0}] \
    [expr {[llength $off_region] ? "outside their interface's stretch: [lrange $off_region 0 9]" : "every pin within its interface's stretch"}]
verdict clock_pin [expr {[info exists clock_x] && abs($clock_x - $middle) <= 1.0}] \
    [format "clk at x = %.2f um, middle %.2f um" [expr {[info exists clock_x] ? $clock_x : -1}] $middle]

# scan chains: from each scan input through SI and QN, behind buffers and inverters, to its scan output
proc next_flops {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_flops [$out getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    if {[$port getNet] eq $net} {
        return 1
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
verdict scan_flops [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops left"
set scan_chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr scan_chains
    }
}
set chained 0
set longest 0
set chains_ok [expr {$scan_chains > 0}]
set details {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set ended 0
    if {$in ne "NULL" && $out ne "NULL" && [$in getNet] ne "NULL"} {
        set net [$in getNet]
        while {1} {
            set next [next_flops $net]
            if {[llength $next] != 1} {
                if {[info exists ::env(CHECK_VERBOSE)]} {
                    puts "chain $chain stops after $length at [$net getName] with [llength $next] next: [lmap i $next {$i getName}]"
                    foreach term [$net getITerms] { puts "  [[$term getInst] getName] [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]" }
                }
                set ended [expr {[llength $next] == 0 && [reaches_port $net $out]}]
                break
            }
            incr length
            set net [[[lindex $next 0] findITerm QN] getNet]
            if {$net eq "NULL" || $length > $scan_flops} break
        }
    }
    if {!$ended || $length == 0 || $length >= $scan_chain_limit} {
        set chains_ok 0
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    lappend details "$chain:$length"
}
verdict scan_chains [expr {$chains_ok && $chained == $scan_flops}] \
    "$scan_chains chains of [join $details { }] flops hold $chained of $scan_flops, each under $scan_chain_limit"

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

# routing layers and supply pins
lassign [split $routing_layers -] lowest highest
set highest_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
                lappend above [$net getName]
            }
        }
    }
}
verdict routing_layers [expr {$highest eq "M6" && [llength $above] == 0}] \
    "signal layers $routing_layers, no grid shape above $highest"
set supply_ok 1
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M6"} {
                set supply_ok 0
            }
        }
    }
}
verdict supply_pins $supply_ok "supply pins on M6 alone"

set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts "$passed passed, $failed failed"
puts $channel "$passed passed, $failed failed"
close $channel
exit [expr {$failed > 0}]
