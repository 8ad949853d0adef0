# ============================================================================
# corners.tcl : slow and fast corners of the stages after placement
# ============================================================================

set level     $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_CONFIG)
source $::env(LEVEL_BACKEND)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_STD_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Other threshold flavours that repair may use, where the level has them;
# their flops are never read, so flops stay RVT.
if {[info exists ::env(REPAIR_LIBS)]} {
  foreach lib $::env(REPAIR_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(REPAIR_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {db_file} {
  read_db $db_file
}

# Port budgets count from the built tree once it stands.
proc load_constraints {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc write_stage {name} {
  write_db [file join $::level_dir $name.odb]
}
