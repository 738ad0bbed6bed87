# clock tree
set clock_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Sign-off reads the trunk's long legs up to 20 ps slower at FF than the flow does, which makes the engine pins later
# and takes hold from the paths into the engines. The top's registers are aimed this much after the engine
# registers' middle.
set clock_engine_allowance 15
set clock_skew_aim 20
set clock_cluster_size 48
set clock_cluster_diameter 60
# Sign-off reads hold at FF up to 5 ps below the layout's on the predictor inputs, whose budget counts from the mean
# clock arrival, and 10 ps below it into the engines behind the trunk. The predictor inputs had 11.7 ps of setup at
# sign-off with a 2 ps margin.
set hold_margin 7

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
