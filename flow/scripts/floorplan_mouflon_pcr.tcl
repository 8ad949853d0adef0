# ============================================================================
# floorplan_mouflon_pcr.tcl : partitions, spine, pins and taps of the top
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
load_netlist [file join $level_dir 1_synth.v]
load_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline: two partitions and the spine across, two partitions and a channel up
# ----------------------------------------------------------------------------

set banks [masters_of pcr_bank]
if {[llength $banks] != 4} {
  error "floorplan: expected four pcr_bank instances, found [llength $banks]"
}
set bank_width  [macro_width pcr_bank]
set bank_height [macro_height pcr_bank]

set core_width  [snap_up [expr {2 * $bank_width + $spine_width}] 0.054]
set core_height [snap_up [expr {2 * $bank_height + $bank_channel}] 0.27]
set channel [expr {$core_height - 2 * $bank_height}]
if {$channel > $bank_channel_max} {
  error "floorplan: channel of $channel um between the partition pairs exceeds $bank_channel_max um"
}

set m $core_margin
set die_width  [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The partitions' M4 and M6 pins can be on track in both R0 and MX only when
# both layers' track offsets agree modulo 8 nm, so M6 is moved at both levels.
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_track_offset -y_pitch 0.064

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]

# ----------------------------------------------------------------------------
# Partitions: two mirrored pairs in the core corners
# ----------------------------------------------------------------------------

foreach bank $banks {
  set name [$bank getName]
  if {![dict exists $bank_places $name]} {
    error "floorplan: no place for partition $name"
  }
  lassign [dict get $bank_places $name] side end orient
  if {$side eq "west"} {
    set x $core_lx
  } else {
    set x [expr {$core_lx + $bank_width + $spine_width}]
  }
  if {$end eq "south"} {
    set y $core_ly
  } else {
    set y [expr {$core_uy - $bank_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# The spine is what the placed partitions leave between them.
set spine_lx $core_lx
set spine_ux $core_ux
set channel_ly $core_ly
set channel_uy $core_uy
foreach bank $banks {
  set box [$bank getBBox]
  lassign [dict get $bank_places [$bank getName]] side end
  if {$side eq "west"} {
    set spine_lx [expr {max($spine_lx, [um [$box xMax]])}]
  } else {
    set spine_ux [expr {min($spine_ux, [um [$box xMin]])}]
  }
  if {$end eq "south"} {
    set channel_ly [expr {max($channel_ly, [um [$box yMax]])}]
  } else {
    set channel_uy [expr {min($channel_uy, [um [$box yMin]])}]
  }
}

# ----------------------------------------------------------------------------
# Rows in the spine only
# ----------------------------------------------------------------------------

set site_width 0.054
set row_lx [expr {$core_lx + [snap_up [expr {$spine_lx + $bank_halo - $core_lx}] $site_width]}]
set row_ux [expr {$core_lx + [snap_down [expr {$spine_ux - $bank_halo - $core_lx}] $site_width]}]
set row_sites [expr {round(($row_ux - $row_lx) / $site_width)}]
foreach row [$block getRows] {
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($row_lx * $dbu)}] $y $orient HORIZONTAL \
    $row_sites [$site getWidth]
}

# Placement blockages beside the spine keep the global placer off the partitions and the channel.
odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($row_lx * $dbu)}] [expr {round($core_uy * $dbu)}]
odb::dbBlockage_create $block [expr {round($row_ux * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]

# ----------------------------------------------------------------------------
# Reorder-buffer SRAM: east side of the spine, behind the south port registers
# ----------------------------------------------------------------------------

set robs [masters_of fakeram7_64x256]
if {[llength $robs] != 1} {
  error "floorplan: expected one reorder-buffer SRAM, found [llength $robs]"
}
set rob [lindex $robs 0]
set rob_x [expr {$row_ux - [macro_width fakeram7_64x256]}]
set rob_y [expr {$core_ly + $rob_setback}]
place_macro -macro_name [$rob getName] -location [list $rob_x $rob_y] -orientation R0

check_macros $block

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Tracks of a layer between two positions, every step-th one, in um
proc track_slots {layer_name from to step} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [um $track]
    if {$position < $from || $position > $to} continue
    if {$index % $step == 0} {
      lappend slots [list $position $layer_name]
    }
    incr index
  }
  return $slots
}

# Pins spread evenly over the merged track slots of their layers along one edge
proc place_spread_pins {patterns edge layers from to keep_clear} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names [get_ports $pattern]]
  }
  set slots {}
  foreach layer $layers {
    foreach slot [track_slots $layer $from $to $::pin_track_step] {
      lassign $slot position
      set clear 1
      foreach span [dict get $keep_clear $layer] {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend slots $slot
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count pins on the $edge edge, [llength $slots] slots between $from and $to um"
  }
  set die [$::block getDieArea]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * [llength $slots] / double($count))}]] position layer_name
    set width [um [[$::tech findLayer $layer_name] getWidth]]
    set inset [expr {$::pin_length / 2.0}]
    switch $edge {
      north { set location [list $position [expr {[um [$die yMax]] - $inset}]] }
      south { set location [list $position [expr {[um [$die yMin]] + $inset}]] }
      west  { set location [list [expr {[um [$die xMin]] + $inset}] $position] }
    }
    if {$edge eq "west"} {
      set size [list $::pin_length $width]
    } else {
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %d slots from %.3f to %.3f um" $count $edge [llength $slots] $from $to]
}

# M5 tracks under the spine's supply straps stay free of pins. The power grid
# lays the ground strap at the phase from the spine's west edge, power next.
set strap_clear {}
set strap_pair [expr {2 * $spine_strap_width + $spine_strap_spacing}]
for {set x [expr {$spine_lx + $spine_strap_phase}]} {$x < $spine_ux} {set x [expr {$x + $spine_strap_pitch}]} {
  set left [expr {$x - $spine_strap_width / 2.0 - 0.1}]
  lappend strap_clear [list $left [expr {$left + $strap_pair + 0.2}]]
}
set keep_clear [dict create M5 $strap_clear M7 {} M4 {} M6 {}]

set pin_from [expr {$spine_lx + 1.0}]
set pin_to   [expr {$spine_ux - 1.0}]
place_spread_pins $north_pins north $vertical_pin_layers $pin_from $pin_to $keep_clear
place_spread_pins $south_pins south $vertical_pin_layers $pin_from $pin_to $keep_clear
place_spread_pins $west_pins west $lateral_pin_layers [expr {$channel_ly + 1.0}] [expr {$channel_uy - 1.0}] $keep_clear

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lassign [netlist_area $block] cell_area macro_area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set fh [open [file join $level_dir floorplan.rpt] w]
puts $fh [format "%-22s %10.1f" cell_area_um2 $cell_area]
puts $fh [format "%-22s %10.1f" macro_area_um2 $macro_area]
puts $fh [format "%-22s %10.3f" die_width_um $die_width]
puts $fh [format "%-22s %10.3f" die_height_um $die_height]
puts $fh [format "%-22s %10.3f" spine_width_um [expr {$spine_ux - $spine_lx}]]
puts $fh [format "%-22s %10.3f" channel_um [expr {$channel_uy - $channel_ly}]]
puts $fh [format "%-22s %10.1f" spine_row_area_um2 $row_area]
puts $fh [format "%-22s %10.2f" spine_utilization_pct [expr {100.0 * $cell_area / $row_area}]]
puts $fh [format "%-22s %10.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $fh
puts [read [open [file join $level_dir floorplan.rpt]]]

write_stage 2_floorplan
