source flow/common/load.tcl
source flow/common/scan.tcl
source flow/engine/settings.tcl
read_netlist $top $::env(NETLIST) $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# outline from the synthesized area
# Flops are counted at the size of their scan twin, which replaces them right after this step.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $width_over_height)}] $site_width]

# window macros by their bank, the block buffer alone
set block_buffer ""
foreach inst $macros {
    if {[regexp {window(\d)_bank(\d)} [$inst getName] -> window bank]} {
        set bank_macro($window,$bank) $inst
    } elseif {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set block_buffer $inst
    }
}
if {[array size bank_macro] != 8 || $block_buffer eq ""} {
    error "floorplan: expected eight window banks and one block buffer, found [array names bank_macro] and '$block_buffer'"
}
set bank_width [microns [[$bank_macro(0,0) getMaster] getWidth]]
set bank_height [microns [[$bank_macro(0,0) getMaster] getHeight]]
set buffer_width [microns [[$block_buffer getMaster] getWidth]]

# Four channels face two pin edges each and one faces the block buffer alone, so the row takes nine channel
# units. The outline grows, keeping its ratio, if the units would fall under the least channel.
set macro_row [expr {8 * $bank_width + $buffer_width}]
set least_width [snap [expr {$macro_row + 9 * $least_channel}] $site_width]
if {$core_width < $least_width} {
    puts "floorplan: core widened from $core_width to $least_width um for the macro row"
    set core_width $least_width
}
set rows [expr {int(round($core_width / $width_over_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# macro row along the south edge
# West to east: window 0 banks 0 to 3, the block buffer, window 1 banks 0 to 3. Pins sit on the west edge in R0
# and on the east edge in MY, so banks 0 and 1 (and 2 and 3) of a window face each other across a shared
# channel, and the block buffer faces west across a channel of its own.
set unit [expr {($core_width - $macro_row) / 9.0}]
set shared_channel [expr {floor(2 * $unit / $site_width) * $site_width}]
set single_channel [expr {$core_width - $macro_row - 4 * $shared_channel}]
set macro_y [snap $core_margin 0.048]
set x $core_margin
set channels {}
foreach {inst orient gap} [list \
    $bank_macro(0,0) MY $shared_channel \
    $bank_macro(0,1) R0 0 \
    $bank_macro(0,2) MY $shared_channel \
    $bank_macro(0,3) R0 $single_channel \
    $block_buffer R0 0 \
    $bank_macro(1,0) MY $shared_channel \
    $bank_macro(1,1) R0 0 \
    $bank_macro(1,2) MY $shared_channel \
    $bank_macro(1,3) R0 0] {
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    if {$gap > 0} {
        lappend channels [list $x [expr {$x + $gap}]]
        set x [expr {$x + $gap}]
    }
}
puts [format "floorplan: channels %.2f um shared, %.2f um at the block buffer" $shared_channel $single_channel]

# soft blockages over each channel and its mouth
# The placer would fill the channels with logic and leave no room at their mouths for the bank wires. Buffers
# and legalization may still use them.
set mouth_top [expr {$macro_y + $bank_height + $mouth_depth}]
foreach channel $channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
}

# signal pins on the north edge, the clock at its middle
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
foreach {group share pattern} $pin_regions {
    lassign $share from to
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names \
        -region [format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/engine/pdn.tcl

# scan flops
scan_swap scan_en

# read registers at the channel mouths
# Each bank's 64 read registers are held to a box just north of the soft blockage, on the bank's side of its
# channel, so that the bank's outputs stay short and the alignment logic takes the long wires.
proc bank_read_registers {macro} {
    set found {}
    foreach term [$macro getITerms] {
        if {[string match rd_out* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend found {*}[registers_behind [$term getNet] 2]
        }
    }
    lsort -unique $found
}
proc registers_behind {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[[$term getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_behind [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
foreach key [lsort [array names bank_macro]] {
    set inst $bank_macro($key)
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "R0"}]
    set edge [microns [expr {$west ? [$box xMin] : [$box xMax]}]]
    set reach [expr {$west ? -$read_box_width : $read_box_width}]
    set x0 [expr {min($edge - $reach / 3, $edge + $reach)}]
    set x1 [expr {max($edge - $reach / 3, $edge + $reach)}]
    set region [odb::dbRegion_create $block "read_[string map {, _} $key]"]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($mouth_top * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($mouth_top + $read_box_height) * $dbu)}]
    set group [odb::dbGroup_create $region "read_[string map {, _} $key]"]
    set registers [bank_read_registers $inst]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "floorplan: %d read registers of %s held to x %.1f to %.1f um" [llength $registers] [$inst getName] $x0 $x1]
}

# input registers along the north edge
# Every input meets a register at its pin, which leaves the top most of the period, so each interface's input
# registers are held to a band under its stretch of pins. Output registers end the deepest paths of the engine
# and are left to timing, since their own budget is wider than a flop and a buffer need.
set band_top [expr {$core_margin + $core_height}]
foreach {group share pattern} $pin_regions {
    lassign $share from to
    set registers {}
    foreach port [get_ports $pattern] {
        set term [$block findBTerm [get_full_name $port]]
        if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
        lappend registers {*}[registers_behind [$term getNet] 2]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} continue
    set region [odb::dbRegion_create $block "inputs_$group"]
    odb::dbBox_create $region [expr {round($from * $die_width * $dbu)}] [expr {round(($band_top - $port_band) * $dbu)}] \
        [expr {round($to * $die_width * $dbu)}] [expr {round($band_top * $dbu)}]
    set members [odb::dbGroup_create $region "inputs_$group"]
    foreach register $registers {
        $members addInst $register
    }
    puts [format "floorplan: %d %s input registers held to the north band" [llength $registers] $group]
}

run_hook FLOORPLAN
report_design_area
save_stage 2_floorplan
