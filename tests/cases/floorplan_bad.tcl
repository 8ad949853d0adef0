# ============================================================================
# floorplan_bad.tcl : bank settings that the floorplan check must reject
# ============================================================================

source flow/scripts/pcr_bank_config.tcl

# Denser start, a vertical pin layer on the east edge, a route over M6 and
# a chain that the layout does not have
set core_utilization    0.60
set pin_layers          {M4 M5}
set max_routing_layer   M7
set scan_chains         {clk {0 1 2}}
