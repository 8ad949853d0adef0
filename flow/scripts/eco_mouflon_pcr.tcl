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
# Further settings stand with their edits below: repeaters on bank inputs,
# the front end's and tiler's registers for the repairs, and setup repair
# without buffer removal.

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

# ----------------------------------------------------------------------------
# Bank input pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set partition_masters [lsort -unique $partition_masters]

# The bank's timing views carry no slew limit on their pins, so repair left
# long wires into them: on the top of run mouflon_pcr_route_sixth, 474 bank
# inputs (454 of them req_wr_data) read more than 250 ps at the slow corner,
# up to 750 ps, and flat timing found 269 of the banks' own input cells
# behind them over their 0.32 ns limit. Every bank input above
# eco_bank_pin_slew_limit_ps gets repeaters of its own on the straight line
# from its driver, one for each eco_bank_pin_slew_limit_ps of slew. A
# design-wide slew limit, which takes in the bank pins, was tried first: the
# repair then put its buffers on the bank pins themselves, and the first
# setup repair after it stopped with GRT-0703 (see the end of this file).
# These repeaters come first among the edits, so that the repair of the
# test_mode net below, with its case analysis lifted, also takes in the
# repeaters on the banks' test_mode pins (put in after it, they left that
# net at 697 ps on estimated wires).
set eco_bank_pin_slew_limit_ps 200
# The views hold scalar setup and hold values, written with ideal edges at
# the bank's inputs, so the internal delay behind a slow edge is missing from
# them: flat timing of run mouflon_pcr_route_sixth read req_tab_index[6] of
# u_bank_nw 51.6 ps worse than the top through the view (176.8 ps of slew
# at the pin, the bank's input buffer 77.3 ps against about 25 ps for a
# sharp edge), and req_wr_row[0] of u_bank_sw 64.1 ps worse (173.6 ps).
# Every other bank input with less than eco_bank_pin_slack_ps of setup slack
# at the slow corner and more than eco_bank_pin_slew_ps of slew gets one
# repeater a third of the way from its driver.
set eco_bank_pin_slack_ps 100
set eco_bank_pin_slew_ps  80
set bank_pin_buffer       BUFx6f_ASAP7_75t_R
# Repeaters stand at least this far from the bank pin, outside the bank.
set bank_pin_clearance_um 5.0

proc pin_slew_max {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Centre of a pin in microns (database objects)
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Outlines of the banks and SRAMs, in microns, with a margin of one micron
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
    [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The stage's global_connect leaves dont_touch cells alone: in run
# mouflon_pcr_route_seventh the 796 repeaters kept out of timing repair had
# their supply pins on no net, which failed sign-off's grid check and
# stopped its IR analysis. Each repeater's supply pins are joined as it is
# made, before it is kept out of repair (a dont_touch cell's pins cannot be
# connected, ODB-0369).
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {kind net} $supply_nets {
  if {$net eq "NULL"} {
    error "eco_mouflon_pcr: no $kind net to join the bank input repeaters to"
  }
}
set joined 0
proc join_supplies {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $::supply_nets $kind]} continue
    $iterm connect [dict get $::supply_nets $kind]
    incr ::joined
  }
}

set bank_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $partition_masters} continue
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[[sta::sta_to_db_net $net] getSigType] in {CLOCK POWER GROUND}} continue
    lappend bank_pins $pin
  }
}

# Each chosen pin with its slew, slack and the number of repeaters, taken
# before any change
set chosen {}
set over_limit 0
foreach pin $bank_pins {
  set slew [pin_slew_max $pin]
  set slack [get_property $pin slack_max]
  if {$slew > $eco_bank_pin_slew_limit_ps} {
    lappend chosen [list $pin $slew $slack [expr {int(ceil($slew / $eco_bank_pin_slew_limit_ps)) - 1}]]
    incr over_limit
  } elseif {$slew > $eco_bank_pin_slew_ps && [string is double -strict $slack] && $slack < $eco_bank_pin_slack_ps} {
    lappend chosen [list $pin $slew $slack 1]
  }
}

set report [open [file join $level_dir bank_pins.rpt] w]
puts $report [format "bank inputs: %d; over %.0f ps of slew at the slow corner: %d; chosen: %d" \
  [llength $bank_pins] $eco_bank_pin_slew_limit_ps $over_limit [llength $chosen]]
set repeaters 0
foreach entry $chosen {
  lassign $entry pin slew slack count
  set pin_name [get_full_name $pin]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set bterms [[sta::sta_to_db_net [get_nets -of_objects $pin]] getBTerms]
  if {[llength $driver] == 1} {
    set driver_xy [iterm_centre [sta::sta_to_db_pin $driver]]
    set driver_name [get_full_name $driver]
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  } elseif {![llength $driver] && [llength $bterms] == 1} {
    # A port drives it (test_mode, before its buffer below)
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set driver_name [[lindex $bterms 0] getName]
    set driver_master port
  } else {
    puts $report "$pin_name: [llength $driver] drivers, left as it is"
    continue
  }
  lassign [iterm_centre [sta::sta_to_db_pin $pin]] px py
  lassign $driver_xy dx dy
  set length [expr {hypot($dx - $px, $dy - $py)}]
  # One repeater a third of the way for a slow edge, else evenly spaced
  set load $pin
  set names {}
  set buffers {}
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {$count == 1 && $slew <= $eco_bank_pin_slew_limit_ps ? 2.0 / 3.0 : double($k) / ($count + 1)}]
    set distance [expr {max($length * $fraction, min($bank_pin_clearance_um, $length))}]
    # Out of the banks and SRAMs, further towards the driver
    while {1} {
      set x [expr {$length > 0 ? $px + ($dx - $px) * $distance / $length : $px}]
      set y [expr {$length > 0 ? $py + ($dy - $py) * $distance / $length : $py}]
      if {$distance >= $length || ![inside_macro $x $y]} break
      set distance [expr {min($length, $distance + 2.0)}]
    }
    insert_buffer -buffer_cell $bank_pin_buffer -load_pins [list $load] -location [list $x $y] \
      -buffer_name bankpin_$repeaters -net_name bankpin_${repeaters}_net
    # The new buffer drives the load now; insert_buffer appends a number to
    # the names that it is given.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $bank_pin_buffer} {
      error "eco_mouflon_pcr: no repeater in front of [get_full_name $load]"
    }
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    join_supplies $buffer
    lappend buffers $buffer
    lappend names [get_full_name $buffer]
    incr repeaters
  }
  # Kept out of timing repair once the chain stands (a buffer cannot go in
  # ahead of one that is kept out, RSZ-3017). A chain from a port stays
  # free: the test_mode port gets its own buffer ahead of all its loads
  # below, and its net is held constant in every repair after that.
  if {$driver_master ne "port"} {
    foreach buffer $buffers {
      set_dont_touch $buffer
    }
  }
  puts $report [format "%s: slew %.1f ps, slack %s ps, %.1f um from %s (%s): %s" $pin_name $slew \
    [expr {[string is double -strict $slack] ? [format %.1f $slack] : "-"}] $length $driver_name \
    $driver_master [join $names ", "]]
}
puts $report "repeaters on bank inputs: $repeaters"
close $report
puts "eco_mouflon_pcr: $repeaters repeaters on [llength $chosen] bank inputs"

if {$joined != 2 * $repeaters} {
  error "eco_mouflon_pcr: $joined supply pins joined on $repeaters repeaters"
}
puts "eco_mouflon_pcr: $joined supply pins of the bank input repeaters joined"

# The repeaters are legalized at once, so that the repairs time them where
# they will stand. Cells that kept their master stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_mouflon_pcr: [expr {[llength [$block getInsts]] - [llength $locked]}] new or resized cells legalized"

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

# ----------------------------------------------------------------------------
# Front end and tiler registers
# ----------------------------------------------------------------------------

# The port budgets of the constraints count from this design's mean register
# clock arrival; the front end's and tiler's registers stand at 595 ps after
# the clk pin at the slow corner (requirements, clock insertion), and flat
# timing scales them at the fast corner by the ratio of the mean register
# arrivals. On the top of run mouflon_pcr_route_sixth, flat timing missed
# setup from tile0_rsp_ready into the tile response clock gates by 8.5 ps at
# the slow corner and hold into tile0_rsp_data by 14.1 ps at the fast one,
# while sign-off passed both. For the repairs of this stage only, the hull
# and tile ports are timed against those registers: the inputs' late
# budget is raised by the slow corner's gap from the reference register to
# 595 ps, and the outputs' early budget lowered by the fast corner's gap to
# the scaled registers. The inputs' budget takes eco_external_margin_ps
# more; the outputs' takes eco_external_hold_margin_ps more, on top of the
# hold margin of the stage's repair. One budget serves both corners, so
# each is also applied at the corner where its gap is smaller.
#
# A hold check counts from the reference register's early clock arrival,
# and a setup check from its late one. In run mouflon_pcr_route_seventh the
# outputs' gap was taken from the late arrival at the fast corner (314.1 ps
# against an early arrival of 272.5 ps): the stage timed the hold of
# tile0_rsp_data[99] at +20.0 ps, where flat timing read -15.2 ps, and the
# tile response outputs were left 15 ps short. The gap now counts from the
# early arrival.
set eco_external_insertion_ps   595.0
set eco_external_margin_ps      10.0
set eco_external_hold_margin_ps 0.0
# The inputs' early budget is lowered by eco_external_input_hold_margin_ps:
# in run mouflon_pcr_route_seventh the stage repaired the hold of
# hull0_data[13] into the hull port's fresh_beats register, and after
# rerouting sign-off missed it by 1.7 ps at the slow corner (flat timing
# in shift mode by 3.5 ps).
set eco_external_input_hold_margin_ps 5.0
set external_ports {hull0_* 400 hull1_* 400 hull_free_* 400 tile0_* 445 tile1_* 445}

proc clock_arrival_range {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco_mouflon_pcr: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}
proc late_clock_arrival {pin scene} {
  return [lindex [clock_arrival_range $pin $scene] 1]
}
proc early_clock_arrival {pin scene} {
  return [lindex [clock_arrival_range $pin $scene] 0]
}

set reference [at_mean_arrival $partition_clock]
set reference_at [lsearch -exact $reference -reference_pin]
if {$reference_at < 0} {
  error "eco_mouflon_pcr: no reference register in '$reference'"
}
set reference_pin [lindex $reference [expr {$reference_at + 1}]]
set slow_mean [mean_clock_arrival $partition_clock slow]
set fast_mean [mean_clock_arrival $partition_clock fast]
set external_fast [expr {$eco_external_insertion_ps * $fast_mean / $slow_mean}]
set input_gap [expr {$eco_external_insertion_ps - [late_clock_arrival $reference_pin slow] + $eco_external_margin_ps}]
set output_gap [expr {$external_fast - [early_clock_arrival $reference_pin fast] + $eco_external_hold_margin_ps}]
foreach {pattern budget} $external_ports {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    unset_input_delay $inputs
    set_input_delay {*}$reference -max [expr {$budget + max(0.0, $input_gap)}] $inputs
    set_input_delay {*}$reference -min [expr {-$eco_external_input_hold_margin_ps}] $inputs
  }
  if {[llength $outputs]} {
    unset_output_delay $outputs
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min [expr {-max(0.0, $output_gap)}] $outputs
  }
}
set report [open [file join $level_dir port_clock.rpt] a]
puts $report [format "external registers: reference %s, mean arrival %.1f ps slow, %.1f ps fast; registers at %.1f ps slow, %.1f ps fast" \
  [get_full_name $reference_pin] $slow_mean $fast_mean $eco_external_insertion_ps $external_fast]
puts $report [format "reference arrival: %.1f ps late at the slow corner, %.1f ps early at the fast corner" \
  [late_clock_arrival $reference_pin slow] [early_clock_arrival $reference_pin fast]]
puts $report [format "repair budgets: inputs +%.1f ps late (margin %.1f ps), outputs -%.1f ps early (margin %.1f ps)" \
  $input_gap $eco_external_margin_ps $output_gap $eco_external_hold_margin_ps]
close $report
puts [format "eco_mouflon_pcr: hull and tile inputs +%.1f ps, outputs -%.1f ps early for repair" $input_gap $output_gap]

# ----------------------------------------------------------------------------
# Clock gates enabled from the hull and tile inputs
# ----------------------------------------------------------------------------

# The clock gates whose enables come from the hull and tile inputs stand on
# leaf nets of the tree, about 130 ps ahead of the front end's and tiler's
# registers, and carry a setup time of about 48 ps at the slow corner: in
# run mouflon_pcr_route_seventh the stage's setup repair ended at -17.7 ps
# on them against the budgets above (flat timing -9.2 ps, from hull0_valid
# into the copies of one hull port gate), and no change of the logic
# between the input and the gate gained more. Each such gate with less
# than eco_gate_enable_slack_ps of setup slack gets a clock buffer of its
# own ahead of its clock pin, shared by the gates of one leaf net, which
# moves the gate and its registers later by the buffer's delay. The gate
# that clocks the reference register of the budgets keeps its clock, so
# that the budgets stay where they are. Sign-off holds the port registers
# within 44.4 ps of their mean: a gate keeps its clock where a port
# register behind it would come more than eco_gate_late_limit_ps after the
# mean, with the buffer's delay taken as eco_gate_delay_estimate_ps. A
# trial of the stage without that rule on the routed top of run
# mouflon_pcr_route_sixth delayed 59 gates with less than 10 ps of slack,
# and tile port 1's response heads came up to 50.0 ps after the mean
# (before: 29.5 ps).
set eco_gate_enable_slack_ps    0.0
set eco_gate_late_limit_ps      30.0
set eco_gate_delay_estimate_ps  35.0
set gate_clock_buffer           BUFx4_ASAP7_75t_R

# Clock pins that a clock gate's output reaches, through buffers (timer
# objects' names)
proc clock_sinks_behind {gate} {
  set sinks {}
  set frontier [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net]} continue
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks [get_full_name $pin]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}
set external_inputs [get_ports {hull0_* hull1_* hull_free_* tile0_* tile1_*} -filter "direction == input"]
set reference_gate [net_driver_inst $reference_pin]
set reference_gate_name [expr {$reference_gate eq "" ? "" : [get_full_name $reference_gate]}]
set gate_groups [dict create]
set gate_slacks [dict create]
set gates_kept [dict create]
foreach path [find_timing_paths -from $external_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $eco_gate_enable_slack_ps] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  if {[get_full_name $cell] eq $reference_gate_name} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set net_name [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
  if {[dict exists $gate_slacks [get_full_name $clock_pin]] || [dict exists $gates_kept [get_full_name $clock_pin]]} continue
  # The latest port register behind the gate, against the mean
  set latest ""
  foreach sink [clock_sinks_behind $cell] {
    if {![dict exists $after $sink]} continue
    set arrival [expr {[lindex [dict get $after $sink] 1] - $after_mean}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest ne "" && $latest + $eco_gate_delay_estimate_ps > $eco_gate_late_limit_ps} {
    dict set gates_kept [get_full_name $clock_pin] [list [get_property $path slack] $latest]
    continue
  }
  dict set gate_slacks [get_full_name $clock_pin] [get_property $path slack]
  dict lappend gate_groups $net_name $clock_pin
}
set report [open [file join $level_dir port_clock.rpt] a]
puts $report [format "clock gates enabled from the hull and tile inputs below %.1f ps of setup slack: %d on %d leaf nets delayed, %d kept" \
  $eco_gate_enable_slack_ps [dict size $gate_slacks] [dict size $gate_groups] [dict size $gates_kept]]
dict for {name entry} $gates_kept {
  puts $report [format "  %s kept: slack %.1f ps, a port register behind it %+.1f ps from the mean" $name {*}$entry]
}
set index 0
dict for {net_name pins} $gate_groups {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $gate_clock_buffer -load_pins $pins \
    -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
    -buffer_name clkdly_gate_$index -net_name clkdly_gate_${index}_net
  set buffer [net_driver_inst [lindex $pins 0]]
  if {$buffer eq "" || [get_property $buffer ref_name] ne $gate_clock_buffer} {
    error "eco_mouflon_pcr: no clock buffer ahead of [get_full_name [lindex $pins 0]]"
  }
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  foreach pin $pins {
    set name [get_full_name $pin]
    puts $report [format "  %s on %s behind %s: slack %.1f ps before" $name $net_name [get_full_name $buffer] \
      [dict get $gate_slacks $name]]
  }
  incr index
}
foreach path [find_timing_paths -from $external_inputs -path_delay max -group_path_count 20 \
                -endpoint_path_count 1 -slack_max $eco_gate_enable_slack_ps] {
  puts $report [format "  after: %s %.1f ps (estimated wires on the new nets)" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set gated [port_arrivals $partition_clock]
set gated_mean [arrival_mean $gated]
set gated_values [lmap {name entry} $gated {lindex $entry 1}]
puts $report [format "  port registers after: mean %.1f ps, earliest %.1f ps, latest %+.1f ps from the mean (estimated wires on the new nets)" \
  $gated_mean [expr {[tcl::mathfunc::min {*}$gated_values] - $gated_mean}] \
  [expr {[tcl::mathfunc::max {*}$gated_values] - $gated_mean}]]
close $report
puts "eco_mouflon_pcr: [dict size $gate_slacks] clock gates on $index leaf nets delayed, [dict size $gates_kept] kept"

# ----------------------------------------------------------------------------
# Output port drivers
# ----------------------------------------------------------------------------

# Every signal net is routed again at the end of the stage, and a port's
# wire can come out longer than the one that the repairs timed: in run
# mouflon_pcr_route_seventh the BUFx2 on ahb_hrdata[19] drove 388 ps at
# the slow corner after rerouting (limit 0.32 ns), after it was left
# below the stage's upsizing threshold of 250 ps. Every buffer that drives
# an output port with more than eco_port_driver_slew_ps of slew takes one
# drive step up, in up to two rounds.
set eco_port_driver_slew_ps 150.0
set port_drivers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set port_drivers [[$iterm getInst] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set upsized_port_drivers 0
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  dict for {name pin_name} $port_drivers {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "eco_mouflon_pcr: port driver $name not found by name"
    }
    set slew [pin_slew_max [get_pins $pin_name]]
    if {$slew <= $eco_port_driver_slew_ps} continue
    set bigger [stronger_master [get_property $cell ref_name]]
    if {$bigger eq ""} continue
    replace_cell $cell $bigger
    puts [format "eco_mouflon_pcr: port driver %s -> %s, %.1f ps" $name $bigger $slew]
    incr changed
  }
  incr upsized_port_drivers $changed
  if {!$changed} break
}
puts "eco_mouflon_pcr: $upsized_port_drivers port driver steps up"

# ----------------------------------------------------------------------------
# Setup repair without buffer removal
# ----------------------------------------------------------------------------

# A buffer that setup repair removes on the routed top has its two nets'
# global routes joined at its pins, and where one of them is a local net
# with no routing segment, the router stops with GRT-0703 (no segment at a
# pin position). It stopped the first setup repair of this stage three
# times: with a fifth clock root stage, with the bank input repeaters above,
# and with them after the edits' nets had been routed by an end and a
# restart of the incremental global route. The stage's setup repairs
# (eco.tcl) run here with -skip_buffer_removal.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  uplevel 1 [list repair_timing_with_removal {*}$args]
}
