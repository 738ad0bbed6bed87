# placement regions
# Hub units and port registers are held to their hubs by inclusive regions during global placement, and the rest of
# the top settles in the spine by its connections. The legalizer keeps regions apart, so the port regions are cut
# out of the hubs rather than laid over them.
proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# A cell joins the first region that claims it, so port registers stay at their pins even where their unit has a
# hub of its own.
proc make_region {name boxes insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
    }
    puts "regions: $name holds $count cells"
}

proc insts_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCoreAutoPlaceable]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# the registers that a port reaches, or that reach a port, through logic alone
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        if {$direction eq "input"} {
            set cells [get_fanout -from $ports -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $ports -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
                lappend found $inst
            }
        }
    }
    lsort -unique $found
}

# Synthesis names registers by their unit and leaves the logic between them unnamed. A hub unit's region also takes
# the logic that leads into its registers, which would otherwise be kept out of the hub and crowd the spine's mouth.
proc with_logic {registers} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst $registers {
        set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    set found $registers
    if {![llength $pins]} {
        return $found
    }
    foreach cell [get_fanin -to $pins -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [info exists ::claimed($inst)]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![$master isCoreAutoPlaceable]} continue
        set ::claimed($inst) 1
        lappend found $inst
    }
    return $found
}

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] \
    core_left core_bottom core_right core_top
set west_hub_right [expr {[lindex [inst_box u_engine0] 0] - $hub_gap}]
set east_hub_left [expr {[lindex [inst_box u_engine3] 2] + $hub_gap}]

# fill and base input registers stand at the west pins with no logic ahead of them
set port_column_right [expr {$core_left + $port_column_width}]
make_region fill_base_inputs [list [list $core_left $core_bottom $port_column_right $core_top]] \
    [port_registers {fill_* base_*}]

# predictor input and result output registers in the north-east corner, in reach of the north and east edges
set corner_left [expr {$core_right - $corner_size}]
set corner_bottom [expr {$core_top - $corner_size}]
make_region north_east_ports [list [list $corner_left $corner_bottom $core_right $core_top]] \
    [port_registers {pred_* result_*}]

# the core reset synchronizer drives port handshakes and unit logic at both ends of the die
set spine_middle [expr {([lindex [inst_box u_engine1] 2] + [lindex [inst_box u_engine2] 0]) / 2}]
set spine_bottom [lindex [inst_box u_engine1] 3]
make_region core_reset [list [list [expr {$spine_middle - 10}] $spine_bottom [expr {$spine_middle + 10}] \
    [expr {$spine_bottom + 10}]]] [insts_named {u_core_reset.*}]

make_region west_hub [list [list $port_column_right $core_bottom $west_hub_right $core_top]] \
    [with_logic [insts_named {u_upsampler.* u_ring_ctrl.* u_layer_table.* u_ring_reset.*}]]
make_region east_hub [list [list $east_hub_left $core_bottom $core_right $corner_bottom] \
    [list $east_hub_left $corner_bottom $corner_left $core_top]] [with_logic [insts_named {u_dispatch.*}]]

# The legalizer keeps every cell that joins no group out of the regions, so buffers and rebuilt logic that repairs
# add to a hub unit would land outside its hub. The regions are dropped once global placement has put the units in
# their hubs, and later steps keep cells near where they stand.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
