# ============================================================================
# pcr_bank_config.tcl : bank partition flow settings
# ============================================================================

# Floorplan
set core_utilization    0.53
set aspect_ratio        1.3
set core_margin         1.08
set macro_halo_x        1.0
set macro_halo_y        2.0
set ring_channel_width  10.0
set table_logic_width   10.0
set table_gap           0.48
set tap_distance        25.0

# Pins
set pin_edge            east
set pin_layers          {M4 M6}
set pin_pitch           0.192
set m6_track_offset     0.020
set inner_pins          {req_tab_* ret_tab_* req_rd_* req_take* ret_beat_*}

# Power grid
set supply_pin_layer    M6
set rail_strap_pitch    5.4

# Placement
set place_density       0.62
# Setup is repaired to 15 ps beyond the limit: the flow's own slack after
# the ECO stage was -4.0 ps where sign-off read -21.0 ps (run
# pcr_bank_route_fourth).
set setup_margin        15

# Scan chains: clock port and scan_in bits
set scan_chains         {clk {0 1 2 3}}
set scan_band_um        5.4

# Routing
set min_routing_layer   M2
set max_routing_layer   M6
