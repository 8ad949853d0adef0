# ============================================================================
# flow_bad_timing.tcl : bad constraints on the placed bank
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage $::env(STAGE_DB)
load_constraints

require_clean_setup
