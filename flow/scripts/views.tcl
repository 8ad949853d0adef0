# ============================================================================
# views.tcl : abstract and timing model of a placed block
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 6_dpl.odb]

# Constraints without port drivers, which the top adds
set timing_model_view 1
load_constraints
estimate_parasitics -placement

# Timing model, slow corner only
set model_file [file join $level_dir $level.model.lib]
write_timing_model -library_name ${level}_ss $model_file

# Until the block has a clock tree, its clock gates drive their registers
# unbuffered, which the model turns into clock-tree arcs of 0 and 0.8 ns.
# Both arcs are dropped, so that the top times the block's registers at the
# ideal clock, as this session did and as the top's own registers are timed.
set fh [open $model_file]
set model [read $fh]
close $fh
set tree_arc {\n\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (?:min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*\s*\}}
set dropped [regsub -all $tree_arc $model {} model]
if {$dropped != 2} {
  error "views: expected two clock-tree arcs in $model_file, found $dropped"
}
set fh [open [file join $level_dir $level.lib] w]
puts -nonewline $fh $model
close $fh

# Abstract
write_abstract_lef -bloat_occupied_layers [file join $level_dir $level.lef]
