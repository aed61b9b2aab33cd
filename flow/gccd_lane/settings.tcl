# Layout settings of the lane

# Outline, for 62% of the core with scan flops and SRAMs, and a strip of 4.5:1 at the top
set die_width 1442.40
set die_height 1498.56
set core_margin_x 4.80
set core_margin_y 3.78
set target_utilization 62
set utilization_tolerance 5

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# SRAM banks, two against the north edge and two against the south edge
set sram_halo 40.0
set sram_slots {
  north_west {west north R0}
  north_east {east north R0}
  south_west {west south MX}
  south_east {east south MX}
}

# Ports
set pin_side_layer Metal3
set pin_north_layer Metal2
set pin_side_pitch 2.94
set pin_north_pitch 4.80
set near_ports {
  near_ctl_valid near_ctl_hop near_fill_valid near_fill_first near_fill_hop near_fill_data
  near_drain_valid near_drain_last near_drain_status near_drain_data near_stat_free near_stat_done
}
set north_ports {scan_in test_mode rst_n clk scan_en scan_out}

# Power grid
# The TopMetal1 straps stand at half the platform's pitch, because the rails between them
# set the worst static drop. A third of the pitch left global routing with overflow.
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 37.80
set tm1_offset 13.60
# The Metal5 straps lie mid-row, because a strap over a rail of the other net blocks the
# rail's via stacks.
set m5_width 1.80
set m5_pitch 30.24
set m5_offset 9.45
set grid_pin_layers {TopMetal1 Metal5}

# Placement
set port_buffer_cell sg13g2_buf_2
set edge_strip_density 0.5
set edge_strips {
  near_edge ports near_*
  far_edge ports far_*
}
set place_density 0.70
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Scan, chains as {scan input, scan output, clock}
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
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
set picture_width 640
