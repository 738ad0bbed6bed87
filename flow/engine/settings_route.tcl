# clock tree
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_macro_lead 30
# a memory hangs on a tree net reached no more than this much before its aim (see attach_macro_clocks)
set clock_macro_window 15
set clock_skew_aim 20
set clock_cluster_size 24
# Clusters of up to 24 registers within 50 um: with 30 um the tree needed 736 leaf buffers and eight levels on the
# placement of the table aim, 213 to 231 ps at SS; with 40 um it had 679 buffers and six levels (run E7), but it
# stood on the edge between six and seven, and any change of the placement, 96 spare cells among them, took it to
# seven levels and 218 to 257 ps at the clock tree stage. With 50 um the same placement gives 631 buffers and 208 to
# 225 ps (run S1).
set clock_cluster_diameter 50
set hold_margin 5

# routing
set clock_routing_layers M4-M6
set routing_adjustment 0.10
set antenna_diode ""
set antenna_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
