# ============================================================================
# flow_bad_macro.tcl : one ring SRAM moved to an illegal place
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
load_stage $::env(STAGE_DB)

set block [ord::get_db_block]
lassign [lsort -command compare_names [masters_of fakeram_256x128]] moved neighbour
$moved setPlacementStatus PLACED

# Across the north core edge, or onto the neighbouring ring SRAM
switch $::env(MACRO_DEFECT) {
  outside {
    set location [$moved getLocation]
    $moved setLocation [lindex $location 0] [expr {[[$block getCoreArea] yMax] - [[$moved getBBox] getDY] + 1000}]
  }
  overlap {
    $moved setLocation {*}[$neighbour getLocation]
  }
  default {
    error "flow_bad_macro: unknown defect $::env(MACRO_DEFECT)"
  }
}

check_macros $block
