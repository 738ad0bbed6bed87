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
