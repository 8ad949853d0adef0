# ============================================================================
# views.tcl : abstract and timing model of a placed block
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 6_dpl.odb]
load_constraints

# The port drivers would count into every arc of the model, so the view is
# written with ideal drivers and the top adds its own.
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_timing_model -library_name ${level}_ss [file join $level_dir $level.lib]
write_abstract_lef -bloat_occupied_layers [file join $level_dir $level.lef]
