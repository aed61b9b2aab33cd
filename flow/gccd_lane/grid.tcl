# Metal1 and Metal5 both run horizontally in this kit, so the rails reach the vertical
# TopMetal1 straps through via stacks. The Metal5 straps tie the TopMetal1 straps together
# and cross the banks' Metal4 supply stripes. Both strap layers reach the outline, where they
# are the lane's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset $m5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Banks
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}

pdngen
