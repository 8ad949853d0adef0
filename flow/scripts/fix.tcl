# ============================================================================
# fix.tcl : repair of single endpoints on the ECO stage's routed database
# ============================================================================

# The ECO stage repairs hold against the port budgets of its own reading of
# the constraints, and reroutes every signal net. The reference register of
# the port budgets is picked again when the final stage reads the
# constraints on the rerouted wires, and the rerouted wires differ: on the
# top of run mouflon_pcr_route_eighth sign-off missed hold from hull0_data[13]
# into the hull port's fresh_beats[1] register by 0.7 ps at the slow corner,
# with 258 ps of setup slack on that register.
#
# This stage reads the ECO stage's database with its extracted wires and the
# constraints of the flow's mode (scan_en free, so that the shift paths are
# timed too), picked on the extracted wires as the final stage picks them.
# It repairs setup into the partitions with more uncertainty and, where the
# level asks, setup everywhere to a margin, by sizing only. Then each
# register data pin whose hold slack at either corner is below
# hold_fix_target_ps gets a buffer of its own ahead of it, driving that pin
# only, where the pin's setup slack stays above hold_fix_setup_guard_ps, in
# up to hold_fix_rounds rounds. Only the new and resized cells are placed;
# every other cell keeps its place. The nets that changed lose their wires
# and are routed again, with those near the new and resized cells, or every
# signal net where the level sets fix_route_all.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage [file join $level_dir 9_eco.odb]
load_constraints
set_dont_use [concat $::env(DONT_USE_CELLS)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set block [ord::get_db_block]

# A level's own settings (fix_LEVEL.tcl, where it exists)
set level_fix [file join $::env(FLOW_SCRIPTS) fix_$level.tcl]
if {[file exists $level_fix]} {
  source $level_fix
}
foreach {name default} {hold_fix_target_ps 12.0 hold_fix_setup_guard_ps 60.0 hold_fix_rounds 3
                        hold_fix_buffer BUFx2_ASAP7_75t_R hold_fix_limit 200 fix_route_all 0
                        fix_clearance_um 1.0} {
  if {![info exists $name]} {
    set $name $default
  }
}

# Extracted parasitics for each corner, and the constraints read again on
# them (see final.tcl). They were extracted in a session of their own
# (extract.tcl): extraction drops the router's patches from the database,
# and detailed routing then finds 1.25 million violations on the wires
# that it was to keep (seen in a trial of this stage).
set spef [file join $level_dir 9_fix_input.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
load_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 9_fix_initial

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set report_file [file join $level_dir 9_fix.rpt]
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Setup into the partitions
# ----------------------------------------------------------------------------

# A partition's timing model holds its input paths and its clock tree
# without the derates of the constraints (late 1.05, early 0.95), which flat
# timing applies cell by cell: on the top of run mouflon_pcr_route_eighth
# sign-off on the models gave u_bank_nw/req_tab_index[2] +15.0 ps of setup
# slack, and flat timing missed that path into the bank's table SRAM by
# 6.2 ps; from the crossbar's req_wr_row[27] register into bank se's ring
# SRAM, whose path inside the bank is 428 ps long, flat timing missed by
# 4.9 ps. The level that sets fix_partition_setup_uncertainty_ps times the
# partitions' input pins with that setup uncertainty at their clock pins,
# and repairs the paths into them by sizing only.
if {[info exists fix_partition_setup_uncertainty_ps]} {
  set partition_cells [get_cells -filter "ref_name == $partition_master"]
  if {![llength $partition_cells]} {
    error "fix: no cell of $partition_master"
  }
  set clock_pins [get_pins -of_objects $partition_cells -filter "lib_pin_name == $partition_clock_pin"]
  set_clock_uncertainty -setup $fix_partition_setup_uncertainty_ps $clock_pins
  set partition_inputs [get_pins -of_objects $partition_cells -filter "direction == input"]
  set worst [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
  puts $report [format "partition inputs with %.1f ps of setup uncertainty: %d below 0 ps" \
    $fix_partition_setup_uncertainty_ps [llength $worst]]
  foreach path $worst {
    puts $report [format "  before: %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {[llength $worst]} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -sequence "sizeup,swap,vt_swap"
  }
  foreach path [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    puts $report [format "  after: %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    puts $report [format "  worst setup after: %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# Where every signal net is routed again (fix_route_all), the wires of the
# setup paths change as well, and the level that sets fix_setup_margin_ps
# repairs setup to that margin by sizing only before they do.
if {[info exists fix_setup_margin_ps]} {
  repair_timing -setup -setup_margin $fix_setup_margin_ps -skip_buffer_removal -sequence "sizeup,swap,vt_swap"
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    puts $report [format "worst setup after the repair to %.1f ps: %s %.1f ps" $fix_setup_margin_ps \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# ----------------------------------------------------------------------------
# Hold: endpoints below the target
# ----------------------------------------------------------------------------

proc pin_slack {pin delay corner} {
  set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {![llength $path]} {
    return ""
  }
  return [get_property $path slack]
}

proc pin_centre {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts $report "hold: target $hold_fix_target_ps ps at each corner, setup guard $hold_fix_setup_guard_ps ps, buffer $hold_fix_buffer"
set inserted 0
set skipped [dict create]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $hold_fix_rounds} {incr round} {
  set candidates [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_fix_target_ps] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $candidates $name] || $slack < [lindex [dict get $candidates $name] 1]} {
        dict set candidates $name [list $corner $slack]
      }
    }
  }
  set count 0
  dict for {name entry} $candidates {
    lassign $entry corner slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      # An output port: its hold is the ECO stage's to repair.
      dict set skipped $name [format "port, hold %.1f ps at the %s corner" $slack $corner]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(DFF|SDF)} $master] || [get_property $pin lib_pin_name] ni {D SI SE}} {
      dict set skipped $name [format "%s/%s is not a register's data or scan pin, hold %.1f ps at the %s corner" \
        $master [get_property $pin lib_pin_name] $slack $corner]
      continue
    }
    set setup_slow [pin_slack $pin max slow]
    set setup_fast [pin_slack $pin max fast]
    set setup [expr {min($setup_slow eq "" ? 1e9 : $setup_slow, $setup_fast eq "" ? 1e9 : $setup_fast)}]
    if {$setup < $hold_fix_setup_guard_ps} {
      dict set skipped $name [format "setup slack %.1f ps below the guard, hold %.1f ps at the %s corner" $setup $slack $corner]
      continue
    }
    if {$inserted >= $hold_fix_limit} {
      error "fix: more than $hold_fix_limit buffers wanted; this stage mends single endpoints"
    }
    lassign [pin_centre $pin] x y
    set buffer_name holdfix_$inserted
    insert_buffer -buffer_cell $hold_fix_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer appends a number to the name that it is given; the new
    # buffer is the pin's driver now.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    if {$driver_cell eq "" || [get_property $driver_cell ref_name] ne $hold_fix_buffer} {
      error "fix: no $hold_fix_buffer ahead of $name"
    }
    puts $report [format "round %d: %s hold %.1f ps at the %s corner, setup %.1f ps: buffer %s" \
      $round $name $slack $corner $setup [get_full_name $driver_cell]]
    incr inserted
    incr count
  }
  if {$count == 0} break
}
dict for {name why} $skipped {
  puts $report "not mended: $name: $why"
}
puts "fix: $inserted buffers inserted, [dict size $skipped] endpoints below the target not mended"

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------

# The ECO stage repairs slew on estimated wires, and the router can lay a
# net on the resistive lower layers: on the top of run
# mouflon_pcr_route_sixteenth a BUFx24 drove a 60 um scan-enable net whose
# far loads read 318 to 342 ps on the extracted wires (limit 320 ps). Where
# the level sets fix_slew_target_ps, the standard-cell inputs of a net that
# exceed it at either corner get one buffer of their own, halfway between
# the driver and their centre, which halves the wire's resistance and load
# ahead of each.
if {[info exists fix_slew_target_ps]} {
  set slow_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    foreach iterm $loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $fix_slew_target_ps} continue
      if {[[$iterm getInst] isDoNotTouch]} {
        puts $report [format "slew: %s %.1f ps, a fixed cell: not mended" $name $slew]
        continue
      }
      dict lappend slow_pins [$net getName] [list $name $slew]
    }
  }
  set added 0
  dict for {net_name entries} $slow_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set pins [lmap entry $entries {get_pins [lindex $entry 0]}]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [pin_centre $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [pin_centre [get_pins $driver]] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    set buffer_name slewfix_$added
    insert_buffer -buffer_cell $fix_slew_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts $report [format "slew: net %s from %s, %d inputs up to %.1f ps: buffer at (%.1f, %.1f)" $net_name $driver \
      [llength $pins] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] $x $y]
    incr added
  }
  puts "fix: $added slew buffers inserted"
}

# Endpoints after, on estimated wires of the new nets (none: the timer gives
# them no wire until they are routed)
foreach corner {slow fast} {
  set worst [find_timing_paths -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
               -slack_max $hold_fix_target_ps]
  puts $report "after, $corner corner: [llength $worst] endpoints below the target"
  foreach path $worst {
    puts $report [format "  %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Placement of the new buffers and route of the changed nets
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The database with the new and resized cells placed, before routing
write_stage 9_fix_placed

# Nets that lost or gained a pin, or whose cells changed, lose their wires.
# Where fix_route_all is set, every signal net does, as in the ECO stage.
set touched 0
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {!([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])}]
  if {$changed} {
    incr touched
  }
  if {$changed || $fix_route_all} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    lappend kept $net
  }
}
puts "fix: $touched nets changed; [expr {$fix_route_all ? "every signal net" : "only those"}] routed again"
global_route -end_incremental -resistance_aware

# A new or resized cell takes a site that a filler held, and the wires of
# other nets may pass over it on the lowest layers: in a trial of this stage
# detailed routing ended its iterations with 38 spacing violations on M1 and
# M2 that it could not mend on wires that it kept. Every kept net whose
# route guides on M1 to M3 come within fix_clearance_um of such a cell loses
# its wire too, and is routed again along its guides.
set placed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set margin [expr {round($fix_clearance_um * $dbu)}]
  lappend placed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set tile [expr {5 * $dbu}]
set tiles [dict create]
foreach box $placed_boxes {
  lassign $box x0 y0 x1 y1
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend tiles $tx,$ty $box
    }
  }
}
set low_layers {M1 M2 M3}
set still_kept {}
set neighbours 0
foreach net $kept {
  set near 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $low_layers} continue
    set gbox [$guide getBox]
    set gx0 [$gbox xMin]
    set gy0 [$gbox yMin]
    set gx1 [$gbox xMax]
    set gy1 [$gbox yMax]
    for {set tx [expr {$gx0 / $tile}]} {!$near && $tx <= $gx1 / $tile} {incr tx} {
      for {set ty [expr {$gy0 / $tile}]} {!$near && $ty <= $gy1 / $tile} {incr ty} {
        if {![dict exists $tiles $tx,$ty]} continue
        foreach box [dict get $tiles $tx,$ty] {
          lassign $box x0 y0 x1 y1
          if {$gx0 <= $x1 && $gx1 >= $x0 && $gy0 <= $y1 && $gy1 >= $y0} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} break
  }
  if {$near} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr neighbours
  } else {
    lappend still_kept $net
  }
}
puts "fix: $neighbours nets near the new and resized cells routed again"

# The nets that keep their wires lose their route guides, so that detailed
# routing takes their wires as they stand and routes only the others.
foreach net $still_kept {
  $net clearGuides
}

detailed_route -output_drc [file join $level_dir 9_fix.drc.rpt] -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 9_fix
