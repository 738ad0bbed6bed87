# pins
# Fill and base enter on the west edge beside their input registers, predictors and results leave on the north edge
# above the east hub, the ring sits on the south edge under the west hub, and clocks, resets and test pins come up
# through the middle channel of the south row.
proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set west_ports [ports_named {fill_* base_*}]
set north_ports [ports_named {pred_* result_*}]
set ring_ports [ports_named {ring_in_* ring_out_*}]
set centre_ports [ports_named {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out*}]

set placed_ports [concat $west_ports $north_ports $ring_ports $centre_ports]
foreach name [ports_named *] {
    if {$name ni $placed_ports} {
        error "floorplan: port $name has no edge"
    }
}

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $north_ports -region top:$east_hub_left-$die_width
set_io_pin_constraint -pin_names $ring_ports -region bottom:0-$west_hub_right
set_io_pin_constraint -pin_names $centre_ports -region bottom:[join $middle_channel -]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $margin
