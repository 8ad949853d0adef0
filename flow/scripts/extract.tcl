# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of their own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that routes on after reading parasitics takes them from this
# session's SPEF.
source $::env(FLOW_SCRIPTS)/corners.tcl
load_stage [file join $level_dir $::env(EXTRACT_FROM).odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
