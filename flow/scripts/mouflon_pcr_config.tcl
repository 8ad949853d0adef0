# ============================================================================
# mouflon_pcr_config.tcl : subsystem top flow settings
# ============================================================================

# Floorplan
set spine_width         80.0
set bank_channel        10.0
set bank_channel_max    12.0
set core_margin         1.08
set bank_halo           2.0
set macro_halo_x        2.0
set macro_halo_y        2.0
set rob_setback         20.0
set tap_distance        25.0
set m6_track_offset     0.020

# Each partition's table end, clock and latency-critical pins face the die centre.
set bank_places {
  u_bank_nw {west north R0}
  u_bank_ne {east north MY}
  u_bank_sw {west south MX}
  u_bank_se {east south R180}
}

# Pins, listed along each edge from west to east or from south to north
set north_pins          {hull0_* clk rst_n scan_en test_mode scan_in* scan_out* hull_free_* hull1_*}
set south_pins          {tile0_* axi_* tile1_*}
set west_pins           {hclk hresetn ahb_*}
set vertical_pin_layers {M5 M7}
set lateral_pin_layers  {M4 M6}
set pin_layers          [concat $lateral_pin_layers $vertical_pin_layers]
set pin_track_step      2
set pin_length          0.4

# Power grid
# The spine's M5 straps stand at 5.4 um: at 10.8 um the static drop peaked
# at 2.51% of VDD at the reorder-buffer SRAM and reached 17.7 mV in the
# spine's logic; on the placed top, the drop fell from 27.3 to 11.4 mV with
# the half pitch (same power, one grid built again on the other).
set supply_pin_layer    M9
set spine_strap_width   0.12
set spine_strap_spacing 0.072
set spine_strap_pitch   5.4
set spine_strap_phase   2.7
set mesh_width          1.6
set mesh_spacing        1.6
set m8_pitch            21.6
set m9_pitch            10.8
set mesh_offset         2.0
set stack_max_rows      5
set stack_max_columns   3

# Placement
set place_density       0.60
# Setup is repaired to 15 ps beyond the limit, as in the bank: the top's
# slack read -38.8 ps after repair at global route and -58.5 ps once routed
# and extracted (run mouflon_pcr_route_fourth).
set setup_margin        15

# Scan chains: clock port and scan_in bits
set scan_chains         {clk {16 17 18} hclk {19}}
set scan_band_um        5.4

# Routing
set min_routing_layer   M2
set max_routing_layer   M7
