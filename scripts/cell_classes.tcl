read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CLASS_DEF)
set block [ord::get_db_block]

# class of an instance, from its master and from the name that the flow step gave it
proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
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

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# what drives a net: a pin of a macro, a register of this level, an input port or other logic
proc net_source {net} {
    if {$net eq "NULL"} { return open }
    if {[$net getBTermCount] > 0} { return input_port }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        if {[[$driver getMaster] isBlock]} { return macro_pin }
        if {[[$driver getMaster] isSequential]} { return register }
        return logic
    }
    return open
}

# where a chain of hold buffers ends: a pin of a macro, a register of this level, an output port or other logic
proc hold_sink {inst} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [output_net $inst]
        if {$net eq "NULL"} { return open }
        set next ""
        set kinds {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[regexp {^hold[0-9]} [$load getName]]} {
                set next $load
                continue
            }
            if {[[$load getMaster] isBlock]} {
                lappend kinds macro_pin
            } elseif {[[$load getMaster] isSequential]} {
                lappend kinds register
            } else {
                lappend kinds logic
            }
        }
        if {[$net getBTermCount] > 0} {
            lappend kinds output_port
        }
        if {[llength $kinds]} {
            return [lindex [lsort -unique $kinds] 0]
        }
        if {$next eq ""} { return open }
        set inst $next
    }
    return chain
}

set order {synthesized port_buffer setup_repair electrical_repair hold_buffer clock_tree tie macro tap fill decap}
foreach class $order { set count($class) 0 }
array set sinks {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    incr count($class)
    if {$class eq "hold_buffer"} {
        # only the first buffer of a chain counts the chain's end
        set input_net NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input_net [$term getNet] }
        }
        set first 1
        if {$input_net ne "NULL"} {
            foreach term [$input_net getITerms] {
                if {[$term isOutputSignal] && [regexp {^hold[0-9]} [[$term getInst] getName]]} { set first 0 }
            }
        }
        if {$first} {
            set key "[net_source $input_net] -> [hold_sink $inst]"
            if {![info exists sinks($key)]} { set sinks($key) 0 }
            incr sinks($key)
        }
    }
}

set placed 0
foreach class $order {
    if {$class ni {tap fill decap macro}} { incr placed $count($class) }
}
puts [format "%-20s %8s" class cells]
foreach class $order {
    puts [format "%-20s %8d" $class $count($class)]
}
puts [format "%-20s %8d" "placed logic" $placed]
puts "hold buffer chains by where they start and end:"
foreach sink [lsort [array names sinks]] {
    puts [format "  %-30s %8d" $sink $sinks($sink)]
}
