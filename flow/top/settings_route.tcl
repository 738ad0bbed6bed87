# clock tree
set clock_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
# The top's registers are aimed this much after the engine registers' middle at the clock tree, so that the paths
# into the engines keep hold once routing has moved the engine pins. Sign-off's extraction clocks the engine pins 8
# to 13 ps later at FF than the layout tool's (run T13), and the final report reads sign-off's extraction. At 15 ps
# the top needed a delay buffer ahead of its root, which put the predictor inputs 9 ps short of setup; at 5 ps it
# needs none and reads +7 ps hold at FF on those paths (run T14).
set clock_engine_allowance 5
set clock_skew_aim 20
set clock_cluster_size 48
set clock_cluster_diameter 60
# Hold margin of the top's repairs. With 3 ps the predictor inputs read setup +11.8 ps and hold -3.2 ps on
# sign-off's extraction, with 4 ps hold -5.8 ps; with 7 ps their hold has room and the last repairs on sign-off's
# extraction take their setup (run T14).
set hold_margin 7
# options of the layout tool's own for the last hold repair, which its load hook may set
set final_hold_options {}

# routing
# Capacity held back from the global router for the detailed one: more on the lower layers, which give the pins
# their access, than on the upper ones, which carry the spine's long buses.
set routing_adjustments {M2-M3 0.25 M4-M7 0.15}
set antenna_diode ""
set antenna_margin 10
# Most of the top's rows hold no logic, so the widest cells fill them first, which keeps the count of fill cells
# about ten times lower than with the narrow fillers alone.
set fill_cells {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
