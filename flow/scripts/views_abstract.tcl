# ============================================================================
# views_abstract.tcl : abstract, netlist and constraints of a routed block
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 10_final.odb]

set view_dir [file join $level_dir views]
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
write_verilog [file join $view_dir $level.v]
