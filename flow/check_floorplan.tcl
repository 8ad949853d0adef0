# ============================================================================
# check_floorplan.tcl : placed design and settings against floorplan targets
# ============================================================================

# Usage: openroad -exit flow/check_floorplan.tcl with DESIGN, LEVEL_CONFIG,
# FLOORPLAN_DB and PLACED_DB in the environment.

set level $::env(DESIGN)
source $::env(LEVEL_CONFIG)
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Standard-cell (taps left out) and macro area over the core, in percent
proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

set targets {
  pcr_bank {
    utilization 53.0 aspect 1.3 top_layer M6 supply_layer M6 pin_layers {M4 M6}
  }
  mouflon_pcr {
    utilization 0 aspect 0 top_layer M7 supply_layer M9 pin_layers {M4 M5 M6 M7}
  }
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

if {[dict get $target utilization] > 0} {
  verdict [expr {abs($core_utilization - [dict get $target utilization] / 100.0) < 1e-6}] \
    settings:utilization "core_utilization $core_utilization"
  verdict [expr {abs($aspect_ratio - [dict get $target aspect]) < 1e-6}] settings:aspect "aspect_ratio $aspect_ratio"
}
verdict [expr {$max_routing_layer eq [dict get $target top_layer]}] settings:top_layer "max_routing_layer $max_routing_layer"
verdict [expr {$supply_pin_layer eq [dict get $target supply_layer]}] settings:supply_layer "supply_pin_layer $supply_pin_layer"
set stray [lmap layer $pin_layers {expr {$layer in [dict get $target pin_layers] ? [continue] : $layer}}]
verdict [expr {[llength $stray] == 0}] settings:pin_layers "pin_layers $pin_layers"
verdict [expr {$macro_halo_x > 0 && $macro_halo_y > 0}] settings:keep_out "halo $macro_halo_x x $macro_halo_y um"

# ----------------------------------------------------------------------------
# Floorplan: outline from the synthesized netlist
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set die [$block getDieArea]
if {[dict get $target utilization] > 0} {
  set start [utilization $block]
  verdict [expr {abs($start - [dict get $target utilization]) <= 0.5}] floorplan:utilization [format "%.2f%% at the start" $start]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  verdict [expr {abs($aspect - [dict get $target aspect]) <= 0.01}] floorplan:aspect [format "height/width %.3f" $aspect]
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "floorplan check: expected 1000 database units per micron"
}
set die [$block getDieArea]
set placed [utilization $block]
verdict [expr {$placed <= 70.0}] placed:utilization [format "%.2f%% after scan and repair" $placed]

# Keep-outs: no standard cell within a macro's halo
set macros {}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] placed:keep_out "$intruders cells inside macro keep-outs"

set row_intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr row_intruders
    }
  }
}
verdict [expr {$row_intruders == 0}] placed:keep_out_rows "$row_intruders rows inside macro keep-outs"

# Supply pins
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list $supply_pin_layer]}] placed:supply_pins "supply pins on $supply_layers"

# Nothing above the routing layers, supply straps included
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_index $supply_pin_layer]} {
        lappend high [$layer getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] placed:supply_layers "straps above $supply_pin_layer: [lsort -unique $high]"

# Scan: every flop a scan flop, every scan and gate enable on scan_en
set plain 0
set off_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr off_enable
    }
  } elseif {![string match DFFASRHQN* $name]} {
    incr plain
    if {$plain <= 5} {
      puts "      [$inst getName] $name has no scan"
    }
  }
}
verdict [expr {$plain == 0}] scan:flops "$plain plain flops"
verdict [expr {$off_enable == 0}] scan:enable "$off_enable scan or gate enables off scan_en"

# ----------------------------------------------------------------------------
# Bank partition: spine-edge pins, ring row and table column
# ----------------------------------------------------------------------------

proc pin_boxes {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend found [list [$bterm getName] $box]
      }
    }
  }
  return $found
}

if {$level eq "pcr_bank"} {
  set off_edge 0
  set off_layer 0
  set inner_top 0
  set outer_bottom [$die yMax]
  foreach item [pin_boxes $block] {
    lassign $item name box
    if {[$box xMax] != [$die xMax]} {
      incr off_edge
    }
    if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} {
      incr off_layer
    }
    set inner [expr {$name eq "clk"}]
    foreach pattern $inner_pins {
      if {[string match $pattern $name]} {
        set inner 1
      }
    }
    if {$inner} {
      set inner_top [expr {max($inner_top, [$box yMax])}]
    } else {
      set outer_bottom [expr {min($outer_bottom, [$box yMin])}]
    }
  }
  set pin_count [llength [pin_boxes $block]]
  verdict [expr {$pin_count > 0 && $off_edge == 0}] pins:side "$off_edge of $pin_count pins off the east edge"
  verdict [expr {$off_layer == 0}] pins:layer "$off_layer pins off [dict get $target pin_layers]"
  verdict [expr {$inner_top < $outer_bottom && $inner_top < [$die yMax] / 2}] pins:inner_end \
    [format "latency-critical pins and clk below %.1f um, others from %.1f um" [um $inner_top] [um $outer_bottom]]

  # Ring SRAMs: one row, pins of each pair facing a channel
  set ring {}
  set tables {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      fakeram_256x128 { lappend ring [list [[$macro getBBox] xMin] $macro] }
      fakeram7_256x34 { lappend tables $macro }
    }
  }
  set ring [lmap item [lsort -integer -index 0 $ring] {lindex $item 1}]
  set orients [lmap macro $ring {$macro getOrient}]
  set rows [lsort -unique [lmap macro $ring {[$macro getBBox] yMin}]]
  verdict [expr {$orients eq {MY R0 MY R0} && [llength $rows] == 1}] macros:ring_row "west to east $orients, [llength $rows] row"
  set facing 1
  foreach {west east} $ring {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set west_addr [[$west findITerm addr_in\[0\]] getNet]
    set east_addr [[$east findITerm addr_in\[0\]] getNet]
    if {$channel < 2 * $macro_halo_x + 4.0 || $west_addr ne $east_addr} {
      set facing 0
    }
  }
  verdict $facing macros:ring_pairs "each pair shares its address and faces a channel"

  # Table SRAMs: pins towards the spine edge at the inner end
  set table_ok [expr {[llength $tables] == 2}]
  foreach table $tables {
    set box [$table getBBox]
    if {[$table getOrient] ne "MY" || [um [expr {[$die xMax] - [$box xMax]}]] > $table_logic_width + $core_margin + 0.5 ||
        [$box yMin] > [$die yMax] / 2} {
      set table_ok 0
    }
  }
  verdict $table_ok macros:tables "MY, within [expr {$table_logic_width + $core_margin}] um of the spine edge, inner end"
}

if {$failures} {
  puts "floorplan check: $failures FAILED"
  exit 1
}
puts "floorplan check: all passed"
