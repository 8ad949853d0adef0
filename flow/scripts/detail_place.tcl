# ============================================================================
# detail_place.tcl : legal placement and setup repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage [file join $level_dir 5_gpl.odb]
load_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [concat $::env(DONT_USE_CELLS)]

# Legalize
detailed_placement
estimate_parasitics -placement

# Setup repair on placed wires, then legalize the new cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 6_dpl
write_stage 6_dpl
