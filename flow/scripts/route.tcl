# ============================================================================
# route.tcl : detailed route
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
load_stage [file join $level_dir 8_grt.odb]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc [file join $level_dir 9_route.drc.rpt] -droute_end_iter $route_iterations -verbose 1

# ASAP7's technology LEF holds no antenna rules, so this finds nothing to repair.
check_antennas -report_file [file join $level_dir 9_route.antenna.rpt]

write_stage 9_route
