# ============================================================================
# grt.tcl : global route, repair on routed wires, filler cells
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage [file join $level_dir 7_cts.odb]
load_constraints
set_dont_use [concat $::env(DONT_USE_CELLS)]

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Global route
# Resistance-aware layer assignment lifts long nets off M2 and M3, which took
# the bank's first global-route slack from -108 to -27 ps.
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose -resistance_aware \
  -congestion_report_file [file join $level_dir 8_grt.congestion.rpt]
estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: read in a fresh session,
# they pick it on unloaded wires. They are read again on the routed wires,
# and the parasitics after them, since a load that the constraints set is
# timed wrongly until the parasitics are estimated again.
load_constraints
estimate_parasitics -global_routing
report_stage_timing 8_grt_initial

# Repair on global-route parasitics, then route the changed nets again.
# Detailed routes run longer than the global ones, and the top's write-data
# drivers across the bank channel left 57 pins over the slew limit with no
# margin, so slew and load keep 20% in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file [file join $level_dir 8_grt.repair_congestion.rpt]
estimate_parasitics -global_routing

# Every row filled before detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

report_clock_tree 8_grt
report_stage_timing 8_grt
write_stage 8_grt
