# ============================================================================
# clock_insertion.tcl : clk insertion and skew across both levels
# ============================================================================

source [file join [file dirname [info script]] .. flat flat_load.tcl]

set level  $::env(CLOCK_LEVEL)
set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
set inputs [expr {$level eq "flat" ? {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF TOP_SDC} : {BANK_NETLIST BANK_SPEF BANK_SDC}}]
foreach input $inputs {
  require_file $::env($input)
}

# Limits of the specification, in ps
set insertion_limit      595.0
set bank_insertion_limit 350.0
set skew_limit           100.0

# Limits are judged at the slow corner and reported at the others.
set judged [expr {$corner eq "SS"}]
set failures 0
set lines {}

proc result {ok text} {
  global judged failures lines
  if {!$judged} {
    set verdict reported
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  set line "clock $::level $::corner: $text: $verdict"
  lappend lines $line
  puts $line
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_corner_libraries
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {$level eq "flat"} {
  link_netlists mouflon_pcr [list $::env(BANK_NETLIST) $::env(TOP_NETLIST)]
  require_hierarchy
  set parasitics [list $::env(TOP_SPEF) {}]
  foreach bank $banks {
    lappend parasitics $::env(BANK_SPEF) $bank
  }
  set sdc $::env(TOP_SDC)
} elseif {$level eq "bank"} {
  link_netlists pcr_bank [list $::env(BANK_NETLIST)]
  set parasitics [list $::env(BANK_SPEF) {}]
  set sdc $::env(BANK_SDC)
} else {
  cannot_run "CLOCK_LEVEL must be flat or bank, not $level"
}
read_parasitics $parasitics
require_file $sdc
capture [list read_sdc $sdc]
set_propagated_clock [all_clocks]
read_parasitics $parasitics

if {[info exists ::env(CLOCK_EXTRA)] && $::env(CLOCK_EXTRA) ne ""} {
  require_file $::env(CLOCK_EXTRA)
  source $::env(CLOCK_EXTRA)
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrivals are taken midway between early and late, as sign-off counts clock
# latency, and from the arrival at the clk port.
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set source_arrival [pin_arrival [sta::get_port_pin [get_ports clk]]]

set registers {}
set srams {}
set latest_late 0.0
foreach {pin times} [register_arrivals clk] {
  set insertion [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - $source_arrival}]
  set latest_late [expr {max($latest_late, [lindex $times 1] - $source_arrival)}]
  if {[is_sram $pin]} {
    dict set srams $pin $insertion
  } else {
    dict set registers $pin $insertion
  }
}
if {[dict size $srams] != [expr {$level eq "flat" ? 25 : 6}]} {
  cannot_run "[dict size $srams] SRAM clock pins on clk"
}

# Arrival at each bank's clk pin, taken at the top's driver of that net, so
# the top's last wire counts inside the bank
if {$level eq "flat"} {
  foreach bank $banks {
    set net [get_nets -of_objects [get_pins $bank/clk]]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] > 1} {
      cannot_run "$bank/clk has [llength $drivers] drivers"
    }
    if {[llength $drivers]} {
      set bank_pin_arrival($bank) [pin_arrival [lindex $drivers 0]]
    } else {
      set bank_pin_arrival($bank) $source_arrival
    }
  }
}

# Latest, earliest and mean of a {pin insertion} dictionary
proc spread {values} {
  set latest {}
  set earliest {}
  set sum 0.0
  dict for {pin value} $values {
    if {$latest eq "" || $value > [lindex $latest 1]} {
      set latest [list $pin $value]
    }
    if {$earliest eq "" || $value < [lindex $earliest 1]} {
      set earliest [list $pin $value]
    }
    set sum [expr {$sum + $value}]
  }
  return [list $latest $earliest [expr {$sum / [dict size $values]}] [dict size $values]]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set all [dict merge $registers $srams]
lassign [spread $all] latest earliest
if {$level eq "flat"} {
  result [expr {[lindex $latest 1] <= $insertion_limit}] \
    [format "insertion %.1f ps (limit %.0f) at %s" [lindex $latest 1] $insertion_limit [lindex $latest 0]]
  foreach bank $banks {
    set inside [dict filter $all key $bank/*]
    lassign [spread $inside] bank_latest
    set from_pin [expr {[lindex $bank_latest 1] + $source_arrival - $bank_pin_arrival($bank)}]
    result [expr {$from_pin <= $bank_insertion_limit}] \
      [format "%s insertion from its clk pin %.1f ps (limit %.0f), pin at %.1f ps" $bank $from_pin \
        $bank_insertion_limit [expr {$bank_pin_arrival($bank) - $source_arrival}]]
  }
} else {
  result [expr {[lindex $latest 1] <= $bank_insertion_limit}] \
    [format "insertion from clk %.1f ps (limit %.0f) at %s" [lindex $latest 1] $bank_insertion_limit [lindex $latest 0]]
}

# ----------------------------------------------------------------------------
# Skew over flop and SRAM clock pins, and the mean of each level
# ----------------------------------------------------------------------------

lassign [spread $all] latest earliest
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
result [expr {$skew <= $skew_limit}] \
  [format "skew %.1f ps (limit %.0f) over %d registers and %d SRAM clock pins, %.1f ps at %s to %.1f ps at %s" \
    $skew $skew_limit [dict size $registers] [dict size $srams] [lindex $earliest 1] [lindex $earliest 0] \
    [lindex $latest 1] [lindex $latest 0]]
lassign [spread $registers] register_latest register_earliest
set line [format "clock %s %s: registers alone %.1f to %.1f ps, spread %.1f ps" $level $corner \
  [lindex $register_earliest 1] [lindex $register_latest 1] [expr {[lindex $register_latest 1] - [lindex $register_earliest 1]}]]
lappend lines $line
puts $line

set channel [open $report w]
puts $channel "Clock clk arrivals, $level, corner $corner, in ps from the clk port, midway between early and late"
puts $channel ""
puts $channel [format "%-12s %9s %9s %9s %9s" level registers earliest mean latest]
set levels [expr {$level eq "flat" ? [concat top $banks] : {pcr_bank}}]
foreach part $levels {
  if {$level eq "bank"} {
    set values $registers
  } else {
    set values [dict filter $registers script {pin value} {expr {[owner $pin] eq $part}}]
  }
  lassign [spread $values] part_latest part_earliest part_mean part_count
  set means($part) $part_mean
  puts $channel [format "%-12s %9d %9.1f %9.1f %9.1f" $part $part_count [lindex $part_earliest 1] $part_mean \
    [lindex $part_latest 1]]
}
lassign [spread $srams] sram_latest sram_earliest sram_mean sram_count
puts $channel [format "%-12s %9d %9.1f %9.1f %9.1f" SRAMs $sram_count [lindex $sram_earliest 1] $sram_mean [lindex $sram_latest 1]]
puts $channel ""

if {$level eq "flat"} {
  set bank_mean [expr {($means(u_bank_nw) + $means(u_bank_ne) + $means(u_bank_sw) + $means(u_bank_se)) / 4.0}]
  set line [format "clock flat %s: mean arrival top %.1f ps, banks %.1f ps, top minus banks %.1f ps" \
    $corner $means(top) $bank_mean [expr {$means(top) - $bank_mean}]]
  lappend lines $line
  puts $line
}
set line [format "clock %s %s: SRAM clock pins %.1f to %.1f ps" $level $corner [lindex $sram_earliest 1] [lindex $sram_latest 1]]
lappend lines $line
puts $line
set line [format "clock %s %s: latest late arrival, derated, %.1f ps" $level $corner $latest_late]
lappend lines $line
puts $line

# Latest and earliest registers
set ranked [lsort -real -stride 2 -index 1 $all]
puts $channel "Earliest clock pins:"
foreach {pin value} [lrange $ranked 0 39] {
  puts $channel [format "  %9.1f  %s" $value $pin]
}
puts $channel "Latest clock pins:"
foreach {pin value} [lrange $ranked end-39 end] {
  puts $channel [format "  %9.1f  %s" $value $pin]
}
puts $channel ""
puts $channel [join $lines "\n"]
close $channel

if {$failures} {
  exit 1
}
exit 0
