set top me_top

# outline
set outline_ratio 4.0
set row_height 0.27
set site_width 0.054
set column_grid 0.432
set channel 10.368
set channel_limit 12.0
set spine_rows 178
set margin_rows 8

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_gap_at_spine 1.08

# power grid
set rail_width 0.018
set m7_width 0.544
set m7_pitch_aim 10.8
set m7_pair_gap 0.076
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset 1.2
set bump_pitch 40.0
set pad_size 16.0

# scan: 32 core chains of three engine chains and a top segment each, and the ring chain
set core_scan_chains 32
set engine_chains_per_top_chain 3
set engine_scan_chains 96
set scan_band [expr {10 * $row_height}]
set scan_chain_limit 4000

# spare cells, about 1% of the placed cells (specification, section "Spare cells")
set spare_clusters {
    {dispatch u_dispatch.* 1 clk unit_rst_n*}
    {merge u_merge.* 2 clk unit_rst_n*}
    {broadcast u_fill_bcast.* 3 clk unit_rst_n*}
    {spine b*_column* 2 clk unit_rst_n*}
    {ring u_ring_ctrl.* 1 ring_clk u_ring_reset.second_stage*}
}
set spare_mix {
    INVx1 7 BUFx2 4 HB1xp67 2 HB4xp67 2 NAND2x1 5 NOR2x1 5 AOI21x1 3 OAI21x1 3 AOI22x1 3 OAI22x1 3 AO22x1 2
    XOR2x1 3 XNOR2x1 2 TIEHIx1 2 TIELOx1 2
}
set spare_flops 6
set spare_flavour R
set spare_tie_fanout 26

# placement
set port_column_width 12.0
set corner_size 40.0
set hub_gap 5.0
set place_density 0.60
# SLVT share held a point under the specification's cap
set fast_flavour_share 0.27
set routing_layers M2-M7
set clock_layers M4-M7
