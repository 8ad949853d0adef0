# ============================================================================
# floorplan_bad_top.tcl : top settings that the floorplan check must reject
# ============================================================================

source flow/scripts/mouflon_pcr_config.tcl

# Narrow spine, wide channel, an unmirrored east partition and signals on M8
set spine_width         60.0
set bank_channel        14.0
dict set bank_places u_bank_ne {east north R0}
set vertical_pin_layers {M3 M5}
set max_routing_layer   M8
