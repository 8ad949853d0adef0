# ============================================================================
# eco.tcl : timing repair on the routed database with extracted wires
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/timing_util.tcl
load_stage [file join $level_dir 9_route.odb]
load_constraints
set_dont_use [concat $::env(DONT_USE_CELLS)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set block [ord::get_db_block]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $level_dir 9_eco_input.spef]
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
report_stage_timing 9_eco_initial

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins before repair, so that only the nets it touches lose their
# wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A level's own edits, ahead of repair (eco_LEVEL.tcl, where it exists)
set level_eco [file join $::env(FLOW_SCRIPTS) eco_$level.tcl]
if {[file exists $level_eco]} {
  source $level_eco
}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Hold buffers go where hold repair finds room, ahead of a fanout too: on
# the top of run mouflon_pcr_route_fifth, two of them on a hull data input
# took 66 ps from its setup path into the hull port's fresh_zero register
# (-18.1 ps at sign-off). The level that sets eco_setup_after_hold repairs
# setup once more, keeping every hold buffer, to eco_setup_after_hold_margin
# where it sets one (the new buffers' wires are not estimated: the timer
# gives them none until they are routed), and then hold again.
if {[info exists eco_setup_after_hold] && $eco_setup_after_hold} {
  set margin [expr {[info exists eco_setup_after_hold_margin] ? $eco_setup_after_hold_margin : $setup_margin}]
  repair_timing -setup -setup_margin $margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
}

# Hold buffers load the nets that they split, and the level that sets
# eco_slew_after_hold repairs slew once more after them: on the top of run
# mouflon_pcr_route_fourth, four logic outputs ended 0.3 to 22.5 ps over
# the 0.32 ns limit at the slow corner.
if {[info exists eco_slew_after_hold] && $eco_slew_after_hold} {
  repair_design -slew_margin 20 -cap_margin 20
}

# repair_design left drivers above its own target on long wires into the
# banks' pins: on the top of run mouflon_pcr_route_fifth, four INVx2 and
# BUFx2 outputs read 0.281 to 0.292 ns on the extracted wires that the ECO
# starts from and 0.326 to 0.347 ns after rerouting (limit 0.32 ns). The
# level that sets eco_upsize_slew_ps gives every driver whose pins still
# exceed it the next drive strength of its cell family, in up to three rounds.
proc next_drive_master {name} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive footprint vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $other -> obase odrive ofoot ovt]} continue
      if {$obase ne $base || $ofoot ne $footprint || $ovt ne $vt || $odrive <= $drive} continue
      if {$best eq "" || $odrive < $best_drive} {
        set best $other
        set best_drive $odrive
      }
    }
  }
  return $best
}

proc upsize_slow_drivers {target_ps} {
  set resized 0
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    # Registers, clock gates, latches and macros keep their masters.
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} continue
    set worst 0.0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set db_net [[sta::sta_to_db_pin $output] getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      # The driver and the standard cells' inputs on its net; macro and
      # partition pins have no slew limit.
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] ne "CORE"} continue
        foreach edge {rise fall} {
          set slew [get_property $pin slew_max_$edge]
          if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
          }
        }
      }
    }
    if {$worst <= $target_ps} continue
    set bigger [next_drive_master $master]
    if {$bigger eq ""} {
      puts "eco: [get_full_name $cell] ($master) at [format %.1f $worst] ps has no larger drive"
      continue
    }
    replace_cell $cell $bigger
    puts [format "eco: %s %s -> %s, %.1f ps" [get_full_name $cell] $master $bigger $worst]
    incr resized
  }
  return $resized
}

if {[info exists eco_upsize_slew_ps]} {
  for {set round 0} {$round < 3} {incr round} {
    if {[upsize_slow_drivers $eco_upsize_slew_ps] == 0} break
  }
}

# Cells that kept their master stay where they are: only new and resized
# ones are legalized.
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

# Every signal wire goes: an incremental detailed route over the old wires
# left broken connections on nets that repair had not touched.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {!([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
    incr touched
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $touched nets changed, every signal net rerouted"
global_route -end_incremental -resistance_aware

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc [file join $level_dir 9_eco.drc.rpt] -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 9_eco
