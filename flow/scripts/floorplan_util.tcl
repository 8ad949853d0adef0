# ============================================================================
# floorplan_util.tcl : queries shared by the floorplan scripts
# ============================================================================

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc compare_names {a b} {
  set first [$a getName]
  set second [$b getName]
  if {$first eq $second} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary [list $first $second]] 0] eq $first ? -1 : 1}]
}

# Standard-cell and macro area of the linked netlist, in um2
proc netlist_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc masters_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros grouped by the net on one pin, each group sorted by name
proc macro_pairs {insts pin} {
  set groups [dict create]
  foreach inst [lsort -command compare_names $insts] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "floorplan: [$inst getName]/$pin is unconnected"
    }
    dict lappend groups [$net getName] $inst
  }
  return [dict values $groups]
}

# Every macro inside the core, on the manufacturing grid and clear of the others
proc check_macros {block} {
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
      error "macro check: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro check: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro check: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macro check: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
    $inst setPlacementStatus FIRM
  }
  puts "macro check: [llength $macros] macros legal"
}

# Pins in the given order along one edge, alternating layers, each on its own track
proc place_edge_pins {names edge layers pitch from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set span [expr {[llength $names] * $pitch}]
  if {$from + $span > $to} {
    error "pins: [llength $names] pins at $pitch um need $span um, the edge offers [expr {$to - $from}]"
  }
  set tech [[ord::get_db] getTech]
  set position $from
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set track_pitch [expr {[$layer getPitch] / double($dbu)}]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set offset [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    } else {
      set offset [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    }
    set on_track [expr {$offset + [snap_up [expr {$position - $offset}] $track_pitch]}]
    switch $edge {
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $on_track] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $on_track] }
      north { set location [list $on_track [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $on_track [expr {[$die yMin] / double($dbu)}]] }
    }
    if {$edge in {east west}} {
      set size [list $pitch $width]
    } else {
      set size [list $width $pitch]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
}
