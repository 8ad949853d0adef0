# ============================================================================
# final.tcl : extraction, final timing, netlist and DEF
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
# A level whose routed database is repaired again takes the ECO stage's.
if {[info exists ::env(FINAL_FROM)]} {
  load_stage [file join $level_dir $::env(FINAL_FROM).odb]
} else {
  load_stage [file join $level_dir 9_route.odb]
}
load_constraints

# Database, DEF and netlist first, because extraction drops the router's
# patches, which the GDS then misses.
write_stage 10_final
write_def [file join $level_dir 10_final.def]
write_verilog [file join $level_dir 10_final.v]

# Parasitics
# The kit has one set of extraction rules. The SPEF is read for each corner,
# since a single read leaves the fast corner with the slow one's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $level_dir 10_final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the parasitics,
# they picked it on unloaded wires: the bank's reference register stood
# 67 ps after the mean of the extracted arrivals, so every input path was
# timed that much late and every output path that much early. They are read
# again on the extracted wires, and the parasitics after them, since a load
# that the constraints set is timed wrongly until the parasitics are read.
load_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

report_clock_tree 10_final
report_stage_timing 10_final
report_power -corner slow > [file join $level_dir 10_final.power.rpt]
