# ============================================================================
# views_corner.tcl : timing model of a routed block at one corner
# ============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set level     $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set corner    $::env(VIEW_CORNER)
set view_dir  [file join $level_dir views]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db [file join $level_dir 10_final.odb]
read_spef [file join $level_dir 10_final.spef]

# Constraints without port drivers, which the top adds
set timing_model_view 1
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner [file join $view_dir ${level}_$corner.lib]
