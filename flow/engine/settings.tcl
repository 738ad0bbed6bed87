set top me_engine

# floorplan
set core_utilization 0.62
set width_over_height 2.0
set core_margin 0.54
set row_height 0.27
set site_width 0.054
set least_channel 5.0
set macro_halo 1.08
set mouth_depth 4.32
set read_box_width 6.0
set read_box_height 8.64
set read_register_reach 20.0
set pin_layer M5
set port_band 3.24

# signal pins along the north edge, by interface, as shares of the die width
set pin_regions {
    fill      {0.03 0.40} {fill_*}
    test      {0.43 0.57} {rst_n scan_en test_mode scan_in* scan_out*}
    batch     {0.59 0.68} {batch_* credit_return}
    predictor {0.69 0.78} {pred_* release_*}
    return    {0.79 0.97} {ret_*}
}

# taps and power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32

# scan, with one chain for each scan input of the netlist
set scan_chain_limit 1000

# spare cells, about 1% of the placed cells (specification, section "Spare cells")
set spare_clusters {
    {cost u_cost_track.* 4 clk rst_n_q*}
    {sequencer u_cand_seq.* 2 clk rst_n_q*}
    {align u_window_align.* 2 clk rst_n_q*}
}
set spare_mix {
    INVx1 7 BUFx2 4 HB1xp67 2 HB4xp67 2 NAND2x1 5 NOR2x1 5 AOI21x1 3 OAI21x1 3 AOI22x1 3 OAI22x1 3 AO22x1 2
    XOR2x1 3 XNOR2x1 2 TIEHIx1 2 TIELOx1 2
}
set spare_flops 6
set spare_flavour R
set spare_tie_fanout 26

# placement
set place_density 0.70
set fast_flavour_share 0.27
set routing_layers M2-M6
