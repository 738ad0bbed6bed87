# drop map of one rail of the routed top, for the run records
# The layout, the cells' power and the bump points are those of the top's sign-off run, and every engine draws the
# power of its own run. Sheet and cut resistances are the ones that the sign-off run's ir step lists, since the
# platform gives M8 and M9 none.
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(MAP_NET)

set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
    M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(MAP_VOLTS) }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# power of each instance
set channel [open $::env(MAP_POWER)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell eq $::env(MAP_BLOCK)} {
        set total [expr {$::env(MAP_BLOCK_MW) / 1000.0}]
    }
    if {$total == 0} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        psm::set_inst_power $inst [sta::cmd_scene] $total
    }
}
close $channel

# The rail's M9 pins become plain wires, and a pin of 1.6 um squares at the bump points feeds it.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $dbu)}]
set channel [open $::env(MAP_SOURCES)]
set text [read $channel]
close $channel
if {![regexp "sources.$net_name = \\\[(\[^\\n\]*)\\\]" $text -> points]} {
    error "ir map: no sources.$net_name in $::env(MAP_SOURCES)"
}
foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] \
        [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(MAP_IMAGE).csv

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $::env(MAP_LAYER)
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    save_image -area $area -resolution 0.5 $::env(MAP_IMAGE)
}
