# ============================================================================
# eco_mouflon_pcr.tcl : top-only edits of the ECO stage, ahead of its repairs
# ============================================================================

# Settings of the top's ECO stage, here rather than in the level's backend
# settings, which every stage from the clock tree on reads: four trunk
# buffers at the clock root, a delay buffer for port registers more than
# 25 ps ahead of their mean, setup repaired again after hold to 35 ps
# (eco.tcl), and drivers upsized where a standard-cell pin stays above
# 0.25 ns of slew after repair (eco.tcl; the limit is 0.32 ns). Port
# registers more than 25 ps after the mean get a stronger clock gate and
# leaf buffer, and clock pins above 76 ps of slew at the slow corner a
# stronger driver: sign-off holds clock pins to 60 ps at the typical corner,
# and on the bank of run pcr_bank_route_seventh a clock pin's typical slew
# was 0.65 to 0.74 times its slow one, so 76 ps at the slow corner is at
# most 56 ps at the typical one.
set eco_root_stages             4
set port_skew_target_ps         25
set port_delay_buffer           BUFx4_ASAP7_75t_R
set eco_setup_after_hold        1
set eco_setup_after_hold_margin 35
set eco_upsize_slew_ps          250
set port_late_target_ps         25
set eco_clock_slew_ps           76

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
# insertion from its own pin stay as they were. Three stages took every
# register 51 ps later (insertion 542.3 ps, run mouflon_pcr_eco_second),
# and flat timing still missed setup at the ports by 38.1 ps. Four are
# set: with five, the first setup repair after these edits stopped with
# GRT-0703 (no routing segment at a pin) on the routed top of run
# mouflon_pcr_route_sixth, where a trial with four ran through every repair.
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
puts "eco_mouflon_pcr: $early_count port registers on $index clock nets delayed"

# ----------------------------------------------------------------------------
# Stronger clock drivers
# ----------------------------------------------------------------------------

# One drive step up within a family of the clock tree's cells, of the same
# threshold flavour
set clock_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc stronger_master {name} {
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]} {
    return ""
  }
  foreach ladder $::clock_ladders {
    set at [lsearch -exact $ladder $base]
    if {$at >= 0 && $at + 1 < [llength $ladder]} {
      return "[lindex $ladder [expr {$at + 1}]]$suffix"
    }
  }
  return ""
}

# The instance that drives a pin's net, or "" (timer objects)
proc net_driver_inst {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}

# The clock input of a clock gate or buffer, or ""
proc clock_input_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  return ""
}

# Each instance once; returns 1 where it took a stronger master. The
# resizer's replace_cell marks the changed nets for the incremental global
# route: a master swapped in the database alone left the router without a
# segment at the new pin positions (GRT-0703 at the next timing repair).
set upsized_clock_cells [dict create]
set strongest_clock_cells [dict create]
proc upsize_clock_cell {inst why} {
  set name [get_full_name $inst]
  if {[dict exists $::upsized_clock_cells $name] || [dict exists $::strongest_clock_cells $name]} {
    return 0
  }
  set master [get_property $inst ref_name]
  set bigger [stronger_master $master]
  if {$bigger eq ""} {
    dict set ::strongest_clock_cells $name $master
    puts $::report "$name ($master): no stronger master, $why"
    return 0
  }
  if {![llength [get_lib_cells -quiet */$bigger]]} {
    error "eco_mouflon_pcr: master $bigger not loaded"
  }
  replace_cell $inst $bigger
  dict set ::upsized_clock_cells $name $bigger
  puts $::report "$name $master -> $bigger: $why"
  return 1
}

proc port_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [port_register_clock_pins $clock] {
    dict set arrivals [get_full_name $pin] [list $pin [slow_clock_arrival $pin]]
  }
  return $arrivals
}

proc arrival_mean {arrivals} {
  set sum 0.0
  dict for {name entry} $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# Port registers more than port_late_target_ps after the mean: their clock
# gate and the buffer that clocks it each take one drive step up. In run
# mouflon_pcr_eco_second, 32 tile response heads of tile port 1 behind two
# gates of one leaf buffer came 46.1 ps after the mean at sign-off, over the
# 44.4 ps that the specification allows.
set now [port_arrivals $partition_clock]
set now_mean [arrival_mean $now]
set late_count 0
dict for {name entry} $now {
  lassign $entry pin arrival
  if {$arrival <= $now_mean + $port_late_target_ps} continue
  incr late_count
  set gate [net_driver_inst $pin]
  if {$gate eq ""} continue
  set why [format "port register %s %.1f ps after the mean" $name [expr {$arrival - $now_mean}]]
  upsize_clock_cell $gate $why
  set input [clock_input_pin $gate]
  if {$input ne ""} {
    set above [net_driver_inst $input]
    if {$above ne ""} {
      upsize_clock_cell $above "drives [get_full_name $gate], $why"
    }
  }
}
puts $report [format "port registers more than %.1f ps after the mean of %.1f ps: %d" \
  $port_late_target_ps $now_mean $late_count]

# Clock pins whose slew at the slow corner exceeds eco_clock_slew_ps: the
# driver of each takes one drive step up, in up to two rounds. Sign-off
# holds clock pins to 60 ps at the typical corner; in run
# mouflon_pcr_eco_second, 11 register clock pins behind one clock gate of
# the fetch queue read 60.9 ps there once the ECO stage had rerouted the
# clock nets.
proc clock_pins_over {limit_ps} {
  set pins [all_registers -clock_pins]
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    lappend pins {*}[get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]
  }
  set over {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set worst 0.0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit_ps} {
      lappend over [list $pin $worst]
    }
  }
  return $over
}

for {set round 0} {$round < 2} {incr round} {
  set over [clock_pins_over $eco_clock_slew_ps]
  puts $report [format "round %d: %d clock pins above %.1f ps at the slow corner" $round [llength $over] $eco_clock_slew_ps]
  set changed 0
  foreach entry $over {
    lassign $entry pin slew
    set driver [net_driver_inst $pin]
    if {$driver eq ""} continue
    incr changed [upsize_clock_cell $driver [format "%s at %.1f ps" [get_full_name $pin] $slew]]
  }
  if {!$changed} break
}
puts "eco_mouflon_pcr: [dict size $upsized_clock_cells] clock cells upsized"

# Arrivals again, on the changed netlist
set after [port_arrivals $partition_clock]
set after_mean [arrival_mean $after]
set after_values [lmap {name entry} $after {lindex $entry 1}]
puts $report [format "after: mean %.1f ps, earliest %.1f ps, latest %+.1f ps from the mean (estimated wires on the new nets)" \
  $after_mean [expr {[tcl::mathfunc::min {*}$after_values] - $after_mean}] \
  [expr {[tcl::mathfunc::max {*}$after_values] - $after_mean}]]
set over [clock_pins_over $eco_clock_slew_ps]
puts $report [format "after: %d clock pins above %.1f ps at the slow corner" [llength $over] $eco_clock_slew_ps]
close $report
