# The top's long nets run along the spine between engine columns, some 210 um a hop. On the platform's estimate
# for M2 and M3 they cost four to seven times the delay that the upper layers give, so nets longer than a third of
# a column are held to M4 to M7, and estimates and repairs buffer them for those layers.
set long_net_length 70.0
set long_net_layers M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length >= $long_net_length} {
        lappend long_nets [$net getName]
    }
}

if {[llength $long_nets] > 0} {
    set_net_routing -layers $long_net_layers [get_nets $long_nets]
}
puts "long nets: [llength $long_nets] nets of $long_net_length um or more held to $long_net_layers"
