# Parasitics of a routed level, extracted as the sign-off command extracts them: OpenROAD's extractor on the layout
# read from its DEF and LEFs, with the platform's extraction rules and each cut layer's resistance per cut. The
# platform gives those resistances only for estimates (set_layer_rc -via in setRC.tcl, in kilo-ohms) and the
# technology LEF none, so they are read from there and put on the cut layers before extraction.
#
# The layout tool's own extractor reads the long nets that run over the engines with 4 to 15% less capacitance and
# most other nets with about 6% more (run T13, the top of release 1.0); its readings at the fast corner came out up
# to 11 ps off sign-off's on the top's upper clock tree. Final reports and views read this file instead.
#
# Environment: EXT_LEFS (technology LEF first), EXT_DEF, EXT_SPEF, PLATFORM_DIR.
foreach lef $::env(EXT_LEFS) {
    read_lef $lef
}
read_def $::env(EXT_DEF)

set cuts 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "extract: no cut layer $via in the technology"
        }
        $layer setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts == 0} {
    error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXT_SPEF)
