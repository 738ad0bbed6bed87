# With FAST_LIBS given, the session times two corners: ss for setup and hold, ff for hold.
proc read_libraries {} {
    if {![info exists ::env(FAST_LIBS)] || $::env(FAST_LIBS) eq ""} {
        foreach lib $::env(LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners ss ff
    foreach lib $::env(LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner ff $lib
    }
}

proc read_netlist {top netlist sdc} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $top
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    run_hook LOAD
}

proc read_stage {odb sdc} {
    read_libraries
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    run_hook LOAD
}

# a site may add its own commands at fixed points of the flow
proc run_hook {point} {
    if {[info exists ::env(FLOW_HOOK_$point)] && $::env(FLOW_HOOK_$point) ne ""} {
        uplevel #0 [list source $::env(FLOW_HOOK_$point)]
    }
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
    write_def $::env(OUT_DIR)/$name.def
}

set_thread_count $::env(PNR_THREADS)

# The platform's hold buffers (HB1xp67 to HB4xp67) give two to four times the delay of a BUFx2 in about its area,
# but the bar on the smallest sizes (*xp*) keeps them out. The engine lets them in for hold repair alone, so that the
# clock tree and setup repair keep to the sizes that leave the pins room; there they took the hold cells before the
# memories' inputs from 2,170 to 725 (run E6). The top keeps them out: its hold ends are the spine's setup-critical
# paths, and with them its setup fell to -65.7 ps (run T14).
proc with_hold_cells {body} {
    set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $cells
    set code [catch {uplevel 1 $body} result options]
    set_dont_use $cells
    return -options $options $result
}
