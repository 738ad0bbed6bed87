# Last repair of the top, on the routed and filled layout read through the parasitics of flow/top/extract.tcl, which
# are sign-off's. The repairs before it extract inside the layout tool, which reads the predictor inputs' hold at FF
# about 10 ps better than these parasitics do and misses the slope of the routed tree (run T14), so their last misses
# show only here. Each tie cell's load gets a tie cell of its own, then setup, hold under the margin below, and
# setup again are repaired; new and resized cells are legalized with every other cell locked, the nets whose pins
# changed are routed again, SLVT cells with room go back to LVT, and the rows are filled again. The clock network
# stays as it is.
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/flavours.tcl
source flow/top/settings.tcl
source flow/top/settings_route.tcl
source eco/layout.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/6_final.odb $::env(SDC)
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(OUT_DIR)/6_final.spef
}
# The port delays stand against the register clocked nearest the mean, which the constraints pick from the
# timing at hand. Read before the extraction, they took a register that sign-off does not take, and the repairs
# then held the predictor inputs 4 ps off sign-off's hold, so the constraints are read again on the extraction.
read_sdc $::env(SDC)
lassign [split $routing_layers -] lowest highest

# The layout tool propagates the tie cells' constants and leaves their nets untimed, so the buffers that the design
# repair put on them are never sized for slew; sign-off times those nets, and read 328.6 ps against the limit of
# 320 ps at SS on the tie-high net's chain to the reset synchronizers (run T15). The buffers behind each tie cell are
# therefore removed, and every load gets a tie cell of its own beside it, so that no constant net is long. Spare
# clusters keep their own short tie nets, which are held by dont_touch.
proc tie_each_load {} {
    set block [ord::get_db_block]
    set buffers {}
    set tie_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]] || [$inst isDoNotTouch]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set pin [$master getName]/[[$term getMTerm] getName]
            if {[lsearch $tie_pins $pin] < 0} {lappend tie_pins $pin}
            set front [list [$term getNet]]
            while {[llength $front]} {
                set net [lindex $front 0]
                set front [lrange $front 1 end]
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set cell [$load getInst]
                    if {![string match BUF* [[$cell getMaster] getName]]} continue
                    lappend buffers [$cell getName]
                    foreach out [$cell getITerms] {
                        if {[$out isOutputSignal]} {lappend front [$out getNet]}
                    }
                }
            }
        }
    }
    puts "tie: [llength $buffers] buffers behind tie cells: $buffers"
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    foreach pin $tie_pins {
        repair_tie_fanout $pin
    }
}

lassign [clock_network {clk ring_clk}] clock_nets clock_cells
set_dont_touch $clock_cells
set_dont_touch $clock_nets

# The hold margin covers the new nets, which are timed on estimates until they are extracted again: with 0.5 ps two
# predictor inputs read -0.4 ps at FF once extracted (run T14), with 2 ps they read +1.5 ps (run T15).
set final_hold_margin 2
set start_cells [cell_places]
set start_nets [net_terms]
remove_fillers
global_route -start_incremental
tie_each_load
repair_timing -setup -setup_margin 2
# A hold buffer on a predictor input costs two and a half times its FF delay at SS, so with setup guarded the
# repair left some of them 5 ps short of hold with 20 ps of setup to spare. Hold may take setup here, and the
# setup repair after it wins it back.
repair_timing -hold -hold_margin $final_hold_margin -allow_setup_violations {*}$final_hold_options
repair_timing -setup -setup_margin 2
legalize_changed $start_cells
route_changed $start_nets $lowest $highest $::env(OUT_DIR)/6_final_hold_drc.rpt

# SLVT cells whose paths have room go back to LVT, which leaks about a tenth as much and takes less internal power,
# with no new placement or wire (run T16). The setup margin stands 10 ps over the repairs' aim, which already reads
# 1% more delay than sign-off, and the slew ceiling keeps a tenth of the libraries' 320 ps limit in hand.
set flavour_setup_margin 10
set flavour_slew_ceiling 288
recover_flavour SL L $flavour_setup_margin $final_hold_margin $flavour_slew_ceiling [clocked_cells $clock_nets] \
    $::env(OUT_DIR)/6_final_flavours.txt

# the netlist leaves the fill cells out
write_verilog $::env(OUT_DIR)/6_final.v
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_sdc $::env(OUT_DIR)/6_final.sdc

# the router's checker on the filled layout
drt::check_drc -output_file $::env(OUT_DIR)/6_final_drc.rpt
