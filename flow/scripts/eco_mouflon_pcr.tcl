# ============================================================================
# eco_mouflon_pcr.tcl : top-only edits of the ECO stage, ahead of its repairs
# ============================================================================

# Settings of the top's ECO stage, here rather than in the level's backend
# settings, which every stage from the clock tree on reads: three trunk
# buffers at the clock root, a delay buffer for port registers more than
# 25 ps ahead of their mean, setup repaired again after hold to 35 ps
# (eco.tcl), and drivers upsized where a standard-cell pin stays above
# 0.25 ns of slew after repair (eco.tcl; the limit is 0.32 ns).
set eco_root_stages             3
set port_skew_target_ps         25
set port_delay_buffer           BUFx4_ASAP7_75t_R
set eco_setup_after_hold        1
set eco_setup_after_hold_margin 35
set eco_upsize_slew_ps          250

# Wires of new and changed nets. Without an estimate, the timer gives the
# nets that repair makes no wire at all (EST-0027): in run
# mouflon_pcr_eco_first the hold buffers on the tile request inputs read
# about half their routed delay, hold repair strung up to three of them on
# a path, and sign-off then missed setup there by up to 27.6 ps. The
# placement estimate is made first, and the extracted wires are read over
# it, so that unchanged nets keep their extracted values and only the nets
# that repair changes are estimated.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Sourced by eco.tcl on the routed top. test_mode is held by case analysis
# in the flow, so buffer_ports left its port without a buffer and the
# repairs left its net as a constant: sign-off read 0.365 ns of slew there,
# over the 0.32 ns limit (run mouflon_pcr_route_third). The port gets a
# buffer beside it, and the net is repaired with the case analysis lifted,
# then held again, so that no timing repair works on test-mode paths.
set test_port [get_ports -quiet test_mode]
if {[llength $test_port]} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm test_mode]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $loads]} {
    error "eco_mouflon_pcr: the test_mode port drives no pin"
  }
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered
  unset_case_analysis $test_port
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_port
  puts "eco_mouflon_pcr: test_mode port buffered ahead of [llength $loads] pins"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis left one TIEHI and one TIELO cell, and the constant-one net grew
# across the die to both reset synchronizers' set and data pins and the
# buffers of the constant outputs: sign-off read 0.353 to 0.365 ns of slew at
# the synchronizers at every corner (limit 0.32 ns, run
# mouflon_pcr_route_fifth). Each load gets a tie cell of its own beside it.
set block [ord::get_db_block]
proc tie_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set ties_before [tie_cell_count $block]
foreach {tie_cell tie_port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 1 $tie_lib/$tie_cell/$tie_port
}
puts "eco_mouflon_pcr: $ties_before tie cells became [tie_cell_count $block]"

# ----------------------------------------------------------------------------
# Clock root delay
# ----------------------------------------------------------------------------

# The front end and tiler registers are clocked 595 ps after the clk pin,
# and the registers of both levels came at 393 to 491 ps (own clock check,
# run mouflon_pcr_route_fifth): flat timing lost that gap on every port
# path. eco_root_stages trunk buffers go between the clk port and all of its
# loads, which moves every register of both levels by the same delay; skew,
# the port budgets (which count from the registers' mean) and the bank's
# insertion from its own pin stay as they were.
set clock_bterm [$block findBTerm $partition_clock]
set clock_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
# Cells stand inside the core: the port is on the die edge.
set core [$block getCoreArea]
set clock_x [expr {min(max($clock_x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 4.0)}]
set clock_y [expr {min(max($clock_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
for {set stage 0} {$stage < $eco_root_stages} {incr stage} {
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets [[$clock_bterm getNet] getName]] \
    -location [list $clock_x $clock_y] -buffer_name clkdly_eco_$stage -net_name clkdly_eco_${stage}_net
}
foreach net [$block getNets] {
  if {[string match clkdly_eco_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "eco_mouflon_pcr: $eco_root_stages delay stages at the clock root"

# ----------------------------------------------------------------------------
# Port registers against their mean
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 44.4 ps of their mean
# clock arrival at every corner, the mean of early and late arrival at one
# corner. The tile response heads of one leaf came 48.7 ps early at the slow
# corner (run mouflon_pcr_route_fifth). Registers more than
# port_skew_target_ps ahead of the mean get a delay buffer of their own on
# their clock net.
proc slow_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco_mouflon_pcr: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc port_register_clock_pins {clock} {
  set cells [dict create]
  set inputs [all_inputs -no_clocks]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000 -slack_max 1e30] {
    set pin [get_property $end startpoint]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $cells [get_full_name $cell]]} continue
    # Partitions and SRAMs keep their own trees.
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {[get_property $cell ref_name] in $::partition_masters} continue
    lappend pins $pin
  }
  return $pins
}

set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set partition_masters [lsort -unique $partition_masters]

set port_pins [port_register_clock_pins $partition_clock]
if {![llength $port_pins]} {
  error "eco_mouflon_pcr: no port registers found"
}
set arrivals [dict create]
set pin_objects [dict create]
set sum 0.0
foreach pin $port_pins {
  set arrival [slow_clock_arrival $pin]
  dict set arrivals [get_full_name $pin] $arrival
  dict set pin_objects [get_full_name $pin] $pin
  set sum [expr {$sum + $arrival}]
}
set port_mean [expr {$sum / [llength $port_pins]}]

# Early pins, grouped by their clock net, as database objects taken before
# the netlist changes
set groups [dict create]
dict for {name arrival} $arrivals {
  if {$arrival >= $port_mean - $port_skew_target_ps} continue
  set iterm [sta::sta_to_db_pin [dict get $pin_objects $name]]
  dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
}
set delay_master [[ord::get_db] findMaster $port_delay_buffer]
set early_count 0
set index 0
set report [open [file join $level_dir port_clock.rpt] w]
puts $report [format "port registers: %d, mean %.1f ps at the slow corner; delayed: more than %.1f ps early" \
  [llength $port_pins] $port_mean $port_skew_target_ps]
dict for {net_name entries} $groups {
  set sx 0
  set sy 0
  foreach entry $entries {
    set box [[lindex $entry 0] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $entries]
  set source_net [[lindex $entries 0 0] getNet]
  set buffer [odb::dbInst_create $block $delay_master clkdly_port_$index]
  set output [odb::dbNet_create $block clkdly_port_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $buffer setPlacementStatus PLACED
  puts $report [format "clkdly_port_%d on %s: %d registers, earliest %.1f ps" $index $net_name $count \
    [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]]
  incr early_count $count
  incr index
}
# Arrivals again, on the changed netlist
set after_sum 0.0
set after_arrivals {}
foreach pin [port_register_clock_pins $partition_clock] {
  set arrival [slow_clock_arrival $pin]
  lappend after_arrivals $arrival
  set after_sum [expr {$after_sum + $arrival}]
}
set after_mean [expr {$after_sum / [llength $after_arrivals]}]
set worst_after [expr {[tcl::mathfunc::min {*}$after_arrivals] - $after_mean}]
puts $report [format "after: earliest port register %.1f ps from the mean (estimated wires on the new nets)" $worst_after]
close $report
puts "eco_mouflon_pcr: $early_count port registers on $index clock nets delayed"
