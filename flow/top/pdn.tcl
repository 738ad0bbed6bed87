# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs over the engines
# Sign-off draws each engine's current at the middle of each of its M6 supply straps, so a VDD and VSS pair of M7
# straps straddles the middle of every engine, and the pitch divides the distance between engine columns exactly.
set engine_middles [lsort -real -unique [lmap name {u_engine0 u_engine1 u_engine2 u_engine3} {
    lassign [engine_box $name] left bottom right top
    expr {($left + $right) / 2}
}]]
set column_step [expr {[lindex $engine_middles 1] - [lindex $engine_middles 0]}]
set m7_pitch [expr {$column_step / round($column_step / $m7_pitch_aim)}]
set m7_pair_step [expr {$m7_width + $m7_pair_gap}]
set first_vdd [expr {[lindex $engine_middles 0] - $m7_pair_step / 2}]
set m7_offset [expr {fmod($first_vdd - $core_left, $m7_pitch)}]
puts [format "floorplan: M7 pairs every %.4f um from %.3f um, engine middles at %s um" $m7_pitch \
    [expr {$core_left + $m7_offset}] [join [lmap x $engine_middles {format %.3f $x}] ", "]]

# top grid
# Rails on M1 and M2 rise straight to the M7 pairs, which also cross every engine. M8 and M9 form the mesh under the
# bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -spacing $m7_pair_gap \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# wider cut pitches than pdngen picks, for the V6, V7 and V8 spacing rules
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# Each engine's supply pins are its M6 straps, joined to the M7 straps above them.
define_pdn_grid -name engine -macro -cells me_engine -voltage_domains CORE
# wider cut pitch than pdngen picks, for the V6 spacing rule
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(OUT_DIR)/2_floorplan_$net.grid.rpt
}

# bumps
# Each rail has a bump every 40 um in both directions, VSS offset from VDD by half that. Sign-off feeds a bump at every
# point of its net's M9 straps under the 16 um pad.
proc strap_centres {net layer} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -real -unique $centres
}

set pad_half [expr {$pad_size / 2}]
set sources [open $::env(OUT_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach {net first} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
    set straps [strap_centres $net M9]
    set points {}
    for {set y $first} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            foreach strap $straps {
                if {abs($strap - $x) > $pad_half} continue
                foreach offset {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] source points"
}
close $sources
