# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage [file join $level_dir 6_dpl.odb]
load_constraints 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [concat $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Where sram_leaves is set, SRAM clock pins are taken off the clock net here
# and hung beside the nearest register leaf after the tree. The tree builder
# otherwise clusters up to four SRAMs 168 um apart on one leaf buffer, which
# clocked the ring SRAMs 110 ps after their registers.
set sram_pins {}
foreach inst [expr {$sram_leaves ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend sram_pins [list $inst $net]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/gate_split.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Only the ports' nets get a tree, so each gate drives its registers directly.
repair_clock_inverters
clock_tree_synthesis -clk_nets $balance_clocks -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_um -repair_clock_nets

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Each SRAM gets a buffer of its own beside its clock pin. It is fed from the
# tree buffer whose output, one buffer delay later, comes nearest the mean
# register arrival, with 1 ps counted for each um of distance.
load_constraints 1
estimate_parasitics -placement

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      lappend found $inst
      lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]

set fh [open [file join $level_dir sram_clock.rpt] w]
puts $fh [format "mean register clock arrival %.1f ps" $register_mean]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach entry $sram_pins {
  lassign $entry sram root
  set pin_box [[$sram findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_score 0
  foreach tree_buffer [tree_buffers $root] {
    lassign [$tree_buffer getLocation] bx by
    set distance [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
    set score [expr {abs($arrival + $sram_buffer_ps - $register_mean) + $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $tree_buffer
      set best_score $score
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  # An SRAM behind a clock gate has no tree of its own to join, so its
  # buffer hangs on the gate's output.
  if {$best eq ""} {
    set source_net $root
    set best_arrival 0.0
    set best_distance 0.0
    set best_name [$root getName]
  } else {
    set source_net [[$best findITerm Y] getNet]
    set best_name [$best getName]
  }
  set name clkbuf_sram_$count
  incr count
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  [$buffer findITerm A] connect $source_net
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts $fh [format "%-32s %-14s from %-24s %7.1f ps %7.1f um" [$sram getName] $name $best_name \
    $best_arrival $best_distance]
}
close $fh
global_connect

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

load_constraints 1
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_stage_timing 7_cts_tree
report_clock_tree 7_cts_tree
write_stage 7_cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_tree 7_cts
report_stage_timing 7_cts
write_stage 7_cts
