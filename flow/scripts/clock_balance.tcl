# ============================================================================
# clock_balance.tcl : gated branches balanced against the register tree
# ============================================================================

# Sourced by cts.tcl after clock_tree_synthesis. The tree builder balances the
# clock gates' own clock pins against the free registers, not the registers
# behind the gates, so gated registers come out later by the gate and its
# subtree. Each branch (a gate with its subtree, or the free register tree)
# gets delay buffers at its entry until all branches end together.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register clock pins below a net, through buffers and inverters only
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set out [driven_net $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[branch_sinks $out]
      }
    }
  }
  return $sinks
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set balance_report [open [file join $level_dir clock_balance.rpt] w]

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------

# Every clock gate starts a branch, and so does each buffer on the root net
# whose registers no gate feeds.
proc branches {clock_port} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock_port] getNet]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock_port} continue
    set sinks [branch_sinks [driven_net $inst]]
    if {[llength $sinks]} {
      lappend found [list "[$inst getName]/CLK" $sinks]
    }
  }
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set sinks [branch_sinks [driven_net $inst]]
    if {[llength $sinks]} {
      lappend found [list "[$inst getName]/A" $sinks]
    }
  }
  return $found
}

# Back from a clock net through buffers, inverters and gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

for {set round 1} {$round <= max(1, $balance_rounds)} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach clock_port $balance_clocks {
    set ends {}
    foreach branch [branches $clock_port] {
      lassign $branch entry sinks
      lappend ends [list $entry [mean_arrival $sinks] [llength $sinks]]
    }
    # The branches end together at the latest branch mean, or, with
    # balance_target set to mean, the earlier ones are brought up to the
    # register mean and the later ones are left as they are.
    set target [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]]
    if {[info exists ::balance_target] && $::balance_target eq "mean"} {
      set weighted 0.0
      set sinks 0
      foreach end $ends {
        set weighted [expr {$weighted + [lindex $end 1] * [lindex $end 2]}]
        incr sinks [lindex $end 2]
      }
      set target [expr {$weighted / $sinks}]
    }
    puts $balance_report [format "round %d %s: %d branches, target %.1f ps" $round $clock_port [llength $ends] $target]
    foreach end $ends {
      lassign $end entry mean count
      set steps [expr {int(($target - $mean) / $delay_step_ps)}]
      puts $balance_report [format "  %-40s %5d sinks  mean %6.1f ps  %2d delay buffers" $entry $count $mean $steps]
      if {$steps < 1 || $round > $balance_rounds} continue
      set entry_pin [get_pins $entry]
      set inst_name [file dirname $entry]
      lassign [[$block findInst $inst_name] getLocation] x y
      for {set k 0} {$k < $steps} {incr k} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [list $entry] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkdelay_${round}_$added -net_name clknet_delay_${round}_$added
        incr added
      }
    }
  }
  puts $balance_report "round $round: $added delay buffers"
  if {$added == 0} break
}
close $balance_report
