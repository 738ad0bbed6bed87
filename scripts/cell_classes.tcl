# Placed cells of a routed layout by class, and hold buffers by the kind of path that they repair.
#
# Reads CLASS_DEF with the technology, cell and macro LEFs (MACRO_LEFS holds the engine's LEF at the top). Cells are
# sorted by master and by the name that the flow step gave them. A chain of hold buffers is followed from its first
# buffer: back through plain logic to the registers, ports and macro pins that feed it, and forward through the
# chain to the pins that it ends on. Writes the table to standard output; with CLASS_OUT set, also "key value" lines
# to that file for the make target that adds the levels up.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CLASS_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts stderr "cell_classes: no instances read from $::env(CLASS_DEF)"
    exit 1
}

# class of an instance, from its master and from the name that the flow step gave it
proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} { return spare }
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match TAPCELL* $master]} { return tap }
    if {[string match FILLER* $master]} { return fill }
    if {[string match DECAP* $master]} { return decap }
    if {[string match TIE* $master]} { return tie }
    if {[regexp {^(clkbuf|clk_trunk|clk_delay|clkload)} $name]} { return clock_tree }
    if {[regexp {^hold[0-9]} $name]} { return hold_buffer }
    if {[regexp {^(rebuffer|split|sizeup|remap|wire)[0-9]} $name]} { return setup_repair }
    if {[regexp {^(load_slew|max_length|max_cap|fanout)[0-9]} $name]} { return electrical_repair }
    if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
    return synthesized
}

proc is_hold {inst} { regexp {^hold[0-9]} [$inst getName] }
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# the clock gate that a register's clock passes last, or "free" for the ungated tree
proc clock_gate_of {inst} {
    set net NULL
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
            set net [$term getNet]
        }
    }
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} { return free }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return free }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set nets [input_nets $driver]
        set net [expr {[llength $nets] ? [lindex $nets 0] : "NULL"}]
    }
    return free
}

# what feeds a net through plain logic: input ports, macro pins and registers (by name)
proc sources_of {net} {
    set found [dict create input_port 0 macro_pin 0 registers {}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] && [dict size $seen] < 2000} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getBTermCount] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { dict set found input_port 1 }
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[[$driver getMaster] isBlock]} {
            dict set found macro_pin 1
        } elseif {[is_register $driver]} {
            dict lappend found registers $driver
        } else {
            lappend todo {*}[input_nets $driver]
        }
    }
    return $found
}

# the register, clock gate, macro and port pins that a gate reaches through plain logic
proc logic_ends {gate} {
    set ends {}
    set todo [list $gate]
    set seen [dict create]
    while {[llength $todo] && [dict size $seen] < 2000} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[[$load getMaster] isBlock] || [is_register $load] || [string match ICG* [[$load getMaster] getName]]} {
                lappend ends [list $load [[$term getMTerm] getName]]
            } else {
                lappend todo $load
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
    }
    return $ends
}

# the pins that a chain of hold buffers ends on, and the number of buffers in it
proc chain_ends {first} {
    set ends {}
    set count 0
    set todo [list $first]
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        incr count
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[is_hold $load]} {
                lappend todo $load
            } elseif {[[$load getMaster] isBlock] || [is_register $load]
                    || [string match ICG* [[$load getMaster] getName]]} {
                lappend ends [list $load [[$term getMTerm] getName]]
            } else {
                lappend ends {*}[logic_ends $load]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
    }
    return [list $count $ends]
}

# the kind of path that a chain repairs, the first rule that fits
proc chain_cause {sources ends} {
    set end_kinds {}
    foreach end $ends {
        lassign $end load pin
        if {$load eq "port"} {
            lappend end_kinds output_port
        } elseif {[[$load getMaster] isBlock]} {
            lappend end_kinds macro_pin
        } elseif {[string match ICG* [[$load getMaster] getName]]} {
            lappend end_kinds gate_enable
        } elseif {[is_register $load] && $pin in {SI SE} && [string match spare_* [$load getName]]} {
            lappend end_kinds spare_scan_pin
        } elseif {[is_register $load] && $pin in {SI SE}} {
            lappend end_kinds scan_pin
        } elseif {[is_register $load]} {
            lappend end_kinds register
        } else {
            lappend end_kinds logic
        }
    }
    if {"output_port" in $end_kinds} { return to_output_port }
    if {[dict get $sources input_port]} { return from_input_port }
    if {[dict get $sources macro_pin]} { return from_macro_output }
    if {"macro_pin" in $end_kinds} { return to_macro_input }
    if {"spare_scan_pin" in $end_kinds} { return spare_scan_link }
    if {"scan_pin" in $end_kinds} { return scan_link }
    if {"gate_enable" in $end_kinds} { return to_gate_enable }
    if {"register" in $end_kinds && [llength [dict get $sources registers]]} {
        set launch_gates [lsort -unique [lmap reg [dict get $sources registers] {clock_gate_of $reg}]]
        foreach end $ends {
            lassign $end load pin
            if {$load eq "port" || ![is_register $load]} continue
            set gate [clock_gate_of $load]
            if {$gate ne "free" && $gate ni $launch_gates} { return behind_clock_gate }
        }
        return register_to_register
    }
    return other_logic
}

set order {synthesized port_buffer setup_repair electrical_repair hold_buffer clock_tree tie spare macro tap fill decap}
set causes {from_input_port to_output_port from_macro_output to_macro_input spare_scan_link scan_link to_gate_enable
    behind_clock_gate register_to_register other_logic}
foreach class $order { set count($class) 0 }
foreach cause $causes { set chains($cause) 0; set buffers($cause) 0 }
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    incr count($class)
    if {$class ne "hold_buffer"} continue
    # a chain is counted from its first buffer, the one that no hold buffer drives
    set nets [input_nets $inst]
    if {![llength $nets]} continue
    set driver [driver_of [lindex $nets 0]]
    if {$driver ne "NULL" && [is_hold $driver]} continue
    lassign [chain_ends $inst] length ends
    set cause [chain_cause [sources_of [lindex $nets 0]] $ends]
    incr chains($cause)
    incr buffers($cause) $length
}

set placed 0
foreach class $order {
    if {$class ni {tap fill decap macro spare}} { incr placed $count($class) }
}
set counted 0
foreach cause $causes { incr counted $buffers($cause) }

puts "cell classes of $::env(CLASS_DEF)"
puts [format "%-22s %8s" class cells]
foreach class $order {
    puts [format "%-22s %8d" $class $count($class)]
}
puts [format "%-22s %8d" "placed logic" $placed]
puts [format "%-22s %8d" "placed with spares" [expr {$placed + $count(spare)}]]
puts "hold buffers by the path that they repair:"
puts [format "  %-22s %8s %8s" cause chains buffers]
foreach cause $causes {
    puts [format "  %-22s %8d %8d" $cause $chains($cause) $buffers($cause)]
}
if {$counted != $count(hold_buffer)} {
    puts stderr "cell_classes: $counted hold buffers sorted by cause, $count(hold_buffer) in the layout"
    exit 1
}
# the farthest register from a spare cluster, whose place is that of its clock gate
set clusters {}
foreach inst [$block getInsts] {
    if {[string match spare_*_clock_gate [$inst getName]]} {
        lappend clusters [inst_center $inst]
    }
}
set reach 0
set farthest ""
if {[llength $clusters]} {
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
        lassign [inst_center $inst] x y
        set nearest ""
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [$inst getName]
        }
    }
}
set reach_um [expr {double($reach) / [$block getDbUnitsPerMicron]}]
puts [format "spare clusters %d, farthest register %.1f um from one (%s)" [llength $clusters] $reach_um $farthest]

if {[info exists ::env(CLASS_OUT)] && $::env(CLASS_OUT) ne ""} {
    set out [open $::env(CLASS_OUT) w]
    foreach class $order { puts $out "$class $count($class)" }
    puts $out "placed_logic $placed"
    puts $out "spare_clusters [llength $clusters]"
    puts $out [format "spare_reach_um %.1f" $reach_um]
    foreach cause $causes { puts $out "hold_$cause $buffers($cause)" }
    close $out
}
