# ============================================================================
# load.tcl : libraries, design and constraints of a stage
# ============================================================================

set level     $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_CONFIG)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::level
}

proc load_stage {db_file} {
  read_db $db_file
}

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  write_db [file join $::level_dir $name.odb]
}
