# ============================================================================
# cells_count.tcl : threshold-voltage share and utilization of both levels
# ============================================================================

set slvt_limit        25.0
set utilization_start 53.0
set utilization_low   30.0
set utilization_high  80.0

# Fill, taps, decap and end caps are left out of every count.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP*}
set failures 0

proc cannot_run {message} {
  puts "ERROR $message"
  exit 2
}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "$text: PASS"
  } else {
    puts "$text: FAIL"
    incr failures
  }
}

proc is_physical {master} {
  foreach pattern $::physical_types {
    if {[string match $pattern [$master getType]]} {
      return 1
    }
  }
  return [string match DECAP* [$master getName]]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The bank is the session's database, so that a test case can edit it in
# memory. The top is read beside it.
foreach variable {BANK_DB TOP_DB} {
  if {![file readable $::env($variable)]} {
    cannot_run "missing input: $::env($variable)"
  }
}
read_db $::env(BANK_DB)
set blocks(pcr_bank) [ord::get_db_block]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set blocks(mouflon_pcr) [[$top_db getChip] getBlock]

if {[info exists ::env(CELLS_EXTRA)] && $::env(CELLS_EXTRA) ne ""} {
  if {![file readable $::env(CELLS_EXTRA)]} {
    cannot_run "missing input: $::env(CELLS_EXTRA)"
  }
  source $::env(CELLS_EXTRA)
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

foreach level {pcr_bank mouflon_pcr} {
  set block $blocks($level)
  if {[$block getName] ne $level} {
    cannot_run "the $level database holds [$block getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  array set count {R 0 L 0 SL 0 physical 0 macros 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr count(macros)
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_physical $master]} {
      incr count(physical)
      continue
    }
    if {![regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
      cannot_run "$level: no threshold-voltage flavour in [$master getName]"
    }
    if {![$inst isPlaced]} {
      cannot_run "$level: [$inst getName] is not placed"
    }
    incr count($flavour)
    set cell_area [expr {$cell_area + $area}]
  }
  set cells [expr {$count(R) + $count(L) + $count(SL)}]
  if {$cells == 0} {
    cannot_run "$level: no standard cells"
  }
  foreach flavour {R L SL} {
    set counts($level,$flavour) $count($flavour)
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  # The partition counts its SRAMs, as its starting utilization does. The top
  # is mostly partitions, so it counts its cells over the core that they and
  # the SRAM leave free.
  if {$level eq "pcr_bank"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set basis "core"
  } else {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set basis "core outside macros"
    set core_area [expr {$core_area - $macro_area}]
  }

  set share [expr {100.0 * $count(SL) / $cells}]
  result [expr {$share <= $slvt_limit}] [format "cells %s: %d cells (RVT %d, LVT %d, SLVT %d), SLVT %.1f%% (limit %.0f%%)" \
    $level $cells $count(R) $count(L) $count(SL) $share $slvt_limit]
  set start [expr {$level eq "pcr_bank" ? [format ", starting %.0f%%" $utilization_start] : ""}]
  result [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "cells %s: utilization %.1f%% of %.0f um2 %s, %d macros, %d fill, tap and decap left out%s (bounds %.0f to %.0f%%)" \
      $level $utilization $core_area $basis $count(macros) $count(physical) $start $utilization_low $utilization_high]
  array unset count
}

# Whole design: the top and four banks
foreach flavour {R L SL} {
  set whole($flavour) [expr {$counts(mouflon_pcr,$flavour) + 4 * $counts(pcr_bank,$flavour)}]
}
set cells [expr {$whole(R) + $whole(L) + $whole(SL)}]
set share [expr {100.0 * $whole(SL) / $cells}]
result [expr {$share <= $slvt_limit}] [format "cells whole: %d cells (RVT %d, LVT %d, SLVT %d), SLVT %.1f%% (limit %.0f%%)" \
  $cells $whole(R) $whole(L) $whole(SL) $share $slvt_limit]

if {$failures} {
  exit 1
}
exit 0
