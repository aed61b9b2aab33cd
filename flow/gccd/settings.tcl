# Layout settings of the top

# Outline: two edge gaps, four lanes, two lane channels and a top region of 1000.32 um across,
# and the lanes' height with a channel of rows along the north edge
set die_width 6931.20
set die_height 1540.14
set core_margin_x 4.80
set core_margin_y 3.78

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Lanes from west to east, in name order, on the core's south edge. Lanes 2 and 3 are
# mirrored so that every near edge faces the top region.
set lane_edge_gap 40.32
set lane_channel 40.32
set lane_orientations {R0 R0 MY MY}

# SRAMs of the top region: each group in two pairs, one either side of the mid-edge pin
# channel. The two SRAMs of a pair face each other across a channel that holds their input
# and capture registers between the halos. Their backs face the logic band and the core's
# south edge or the north channel.
set sram_halo 40.0
set sram_groups {
  staging {*g_stage* south}
  reorder {*g_reorder* north}
}
set sram_pair_slots {{west lower} {west upper} {east upper} {east lower}}
set sram_side_gap 20.16
set sram_pair_channel 151.20

# Ports, all mid-edge in the top region
set pin_layers {Metal2 Metal4}
set pin_pitch 0.96
set south_ports {det_valid det_last det_data det_ready scan_in}
set north_ports {
  dec_status dec_data dec_last dec_valid dec_ready clk rst_n scan_en test_mode pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_out
}

# Power grid. The Metal5 joins take their heights from the lanes' straps. Every lane channel
# and edge gap gets a TopMetal1 strap of each net, this far apart, for the joins to land on.
# The top region's cells are sparse, so its straps keep the platform's pitch.
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 75.60
set tm1_offset 13.60
set gap_strap_spacing 6.00
set grid_pin_layers {TopMetal1}

# Placement
set port_buffer_cell sg13g2_buf_2
set edge_strip_density 0.5
set edge_strips {
  west_bus 1 near_*
  east_bus 2 near_*
}
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Scan chains of the top's own flops, one for each clock. The other scan ports belong to the lanes.
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] pclk}
}
set scan_enable_port scan_en
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage_pattern *first_stage*

# Picture
set picture_width 1600
