# ============================================================================
# flow_bad_supply.tcl : one SRAM supply pin off its net
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
source $::env(FLOW_SCRIPTS)/pdn_util.tcl
load_stage $::env(STAGE_DB)

set block [ord::get_db_block]
set sram [lindex [lsort -command compare_names [masters_of fakeram7_256x34]] 0]
[$sram findITerm VDD] disconnect

check_supply $block
