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

# Partition clock pins come off the net too, and get trunks of their own once
# the top's tree is built (partition_feed.tcl).
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm $partition_clock_pin]
  lappend partition_pins [list $inst [$pin getNet]]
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

# Each SRAM clock pin is driven by a buffer of its own beside it, or by its
# clock gate where one feeds it alone. That driver is tried on the nearest
# tree buffers, and keeps the one that brings the pin nearest the mean
# register arrival.
load_constraints 1
estimate_parasitics -placement

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue

    # Dummy loads that balance the tree drive nothing.
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend found $inst
    lappend found {*}[tree_buffers $output]
  }
  return $found
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net at the top of a chain of buffers
proc tree_top {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hangs a clock driver's input on the tree buffer below tree_root that brings
# the pin nearest the target arrival. Candidates are the tree buffers that
# promise most, counting a stage of sram_stage_ps and 0.5 ps for each um of
# wire, and the best is found by timing. Returns buffer, arrival and distance.
proc hang_driver {driver_input tree_root dx dy target pin} {
  set candidates {}
  foreach tree_buffer [tree_buffers $tree_root] {
    lassign [$tree_buffer getLocation] bx by
    set distance [expr {(abs($bx - $dx) + abs($by - $dy)) / double($::dbu)}]
    set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
    set promise [expr {abs($arrival + $::sram_stage_ps + 0.5 * $distance - $target)}]
    lappend candidates [list $promise $distance $tree_buffer]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$::sram_candidates - 1}]]
  if {![llength $candidates]} {
    error "cts: no tree buffer to drive $pin from"
  }

  set best ""
  foreach candidate $candidates {
    lassign $candidate promise distance tree_buffer
    $driver_input disconnect
    $driver_input connect [[$tree_buffer findITerm Y] getNet]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < $best_score} {
      set best $tree_buffer
      set best_score [expr {abs($arrival - $target)}]
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $driver_input disconnect
  $driver_input connect [[$best findITerm Y] getNet]
  return [list $best $best_arrival $best_distance]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
  set clock_pin [$sram findITerm clk]
  lassign [pin_center $clock_pin] px py

  # A gate whose only load was this SRAM becomes its driver.
  set gate [net_driver_inst $root]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && [llength [$root getITerms]] == 1} {
    set driver_input [$gate findITerm CLK]
    set tree_root [tree_top [$driver_input getNet]]
    $clock_pin connect $root
    set driver_name [$gate getName]
    lassign [$gate getLocation] dx dy
  } else {
    set name clkbuf_sram_$count
    incr count
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set driver_input [$buffer findITerm A]
    set tree_root $root
    set driver_name $name
    lassign [list $px $py] dx dy
  }

  # An SRAM listed in sram_late_ps is clocked that much after the mean, where
  # its inputs bind and its outputs have room.
  set target $register_mean
  if {[dict exists $sram_late_ps [[$sram getMaster] getName]]} {
    set target [expr {$register_mean + [dict get $sram_late_ps [[$sram getMaster] getName]]}]
  }

  lassign [hang_driver $driver_input $tree_root $dx $dy $target [$sram getName]/clk] best best_arrival best_distance
  puts $fh [format "%-32s %-24s from %-24s pin %7.1f ps %7.1f um" [$sram getName] $driver_name [$best getName] \
    $best_arrival $best_distance]
}
close $fh

# Useful skew: registers listed in early_registers get a clock buffer of
# their own, hung from the tree buffer that brings them nearest
# early_clock_ps ahead of the mean register arrival.
set early_pins {}
foreach inst [$block getInsts] {
  foreach pattern $early_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend early_pins [$inst findITerm CLK]
      break
    }
  }
}
if {[llength $early_pins]} {
  set root [[lindex $early_pins 0] getNet]
  set sx 0
  set sy 0
  foreach pin $early_pins {
    lassign [pin_center $pin] px py
    incr sx $px
    incr sy $py
  }
  set dx [expr {$sx / [llength $early_pins]}]
  set dy [expr {$sy / [llength $early_pins]}]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_early]
  set net [odb::dbNet_create $block clkbuf_early_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $early_pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set driver_input [$buffer findITerm A]
  set target [expr {$register_mean - $early_clock_ps}]
  set first_pin "[[[lindex $early_pins 0] getInst] getName]/CLK"

  lassign [hang_driver $driver_input [tree_top $root] $dx $dy $target $first_pin] best best_arrival
  set fh [open [file join $level_dir sram_clock.rpt] a]
  puts $fh [format "%-32s %-24s from %-24s pin %7.1f ps  %d registers" early clkbuf_early [$best getName] \
    $best_arrival [llength $early_pins]]
  close $fh
}

if {[llength $partition_pins]} {
  source $::env(FLOW_SCRIPTS)/partition_feed.tcl
}
global_connect

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The constraints pick the register nearest the mean clock arrival, from
# which the port delays count, on the parasitics that they are read on, so
# the finished tree's wires are estimated first, and again after them.
estimate_parasitics -placement
load_constraints 1
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_stage_timing 7_cts_tree
report_clock_tree 7_cts_tree
write_stage 7_cts_tree

repair_timing -setup -setup_margin $setup_margin
# Scan paths between gated and free leaves need several buffers each, which
# ran past the default limit of 20% of the cells in the bank, and a level may
# allow more (hold_buffer_percent).
set hold_buffer_limit [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 40}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_tree 7_cts
report_stage_timing 7_cts
write_stage 7_cts
