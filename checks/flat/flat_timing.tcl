# ============================================================================
# flat_timing.tcl : flat setup and hold of the top and its banks
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set boundary_report [file rootname $report].boundary.rpt
set allow_violations [expr {[info exists ::env(FLAT_ALLOW_VIOLATIONS)] && $::env(FLAT_ALLOW_VIOLATIONS) eq "1"}]
file mkdir [file dirname $report]
foreach input {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF TOP_SDC FLAT_BUDGETS} {
  require_file $::env($input)
}

# The bank's port budgets in this mode (flat_budgets.tcl): {port {late early}}
set budget_of {}
set channel [open $::env(FLAT_BUDGETS) r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    cannot_run "unparsed line in $::env(FLAT_BUDGETS): $line"
  }
  dict set budget_of [lindex $line 0] [lrange $line 2 3]
}
close $channel
if {![dict size $budget_of]} {
  cannot_run "no budget in $::env(FLAT_BUDGETS)"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_corner_libraries
link_netlists mouflon_pcr [list $::env(BANK_NETLIST) $::env(TOP_NETLIST)]
require_hierarchy

set parasitics [list $::env(TOP_SPEF) {}]
foreach bank $banks {
  lappend parasitics $::env(BANK_SPEF) $bank
}
read_parasitics $parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

require_file $::env(TOP_SDC)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc_warnings [capture [list read_sdc $::env(TOP_SDC)]]
set_propagated_clock [all_clocks]

# The bank's SRAM views are typical-only. The bank's own constraints derate
# them by 10%, and those constraints are not read in a flat session.
foreach sram {fakeram_256x128 fakeram7_256x34} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

free_clock_gates

# The SDC sets port loads after the parasitics were read, and OpenSTA times
# such a load wrongly until the SPEF is read again.
read_parasitics $parasitics

if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  require_file $::env(FLAT_EXTRA)
  source $::env(FLAT_EXTRA)
}

# Uncertainty of clk as the timer holds it
set written_sdc [file rootname $report].sdc
write_sdc -no_timestamp $written_sdc
set sdc_text [read [set channel [open $written_sdc]]]
close $channel
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\\S+) clk\$" $sdc_text -> uncertainty($side)]} {
    cannot_run "no $side uncertainty of clk in $written_sdc"
  }
}

# Front end and tiler registers, balanced to 595 ps after the clk pin,
# against which the hull and tile ports are timed beside their port budgets.
# 595 ps is their insertion at the slow corner, where the insertion limit is
# judged. At the fast corner their tree is taken to be as much faster as
# this design's: 595 ps times the ratio of the mean register clock arrival
# of clk at this corner to that at the slow corner, which the slow session
# writes (FLAT_SCALE_OUT) and the fast one reads (FLAT_SCALE_IN).
set external_ports {hull0_* 400 hull1_* 400 hull_free_* 400 tile0_* 445 tile1_* 445}
set external_insertion 595.0
if {$mode eq "func"} {
  set late_sum 0.0
  set late_count 0
  dict for {pin times} [register_arrivals clk] {
    set late_sum [expr {$late_sum + [lindex $times 1]}]
    incr late_count
  }
  set mean_register_arrival [expr {$late_sum / $late_count}]
  if {$corner eq "SS"} {
    if {[info exists ::env(FLAT_SCALE_OUT)] && $::env(FLAT_SCALE_OUT) ne ""} {
      set channel [open $::env(FLAT_SCALE_OUT) w]
      puts $channel [format "%.3f" $mean_register_arrival]
      close $channel
    }
  } else {
    if {![info exists ::env(FLAT_SCALE_IN)] || $::env(FLAT_SCALE_IN) eq ""} {
      cannot_run "no slow-corner register arrival given (FLAT_SCALE_IN) to scale the external registers"
    }
    require_file $::env(FLAT_SCALE_IN)
    set channel [open $::env(FLAT_SCALE_IN)]
    set slow_mean [string trim [read $channel]]
    close $channel
    if {![string is double -strict $slow_mean] || $slow_mean <= 0.0} {
      cannot_run "slow-corner register arrival not understood: $slow_mean"
    }
    set external_insertion [expr {595.0 * $mean_register_arrival / $slow_mean}]
  }
  set clock_pin_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  create_clock -name external_clk -period [get_property [get_clocks clk] period]
  set_clock_latency [expr {$external_insertion + $clock_pin_arrival}] [get_clocks external_clk]
  set_clock_uncertainty -setup $uncertainty(setup) [get_clocks external_clk]
  set_clock_uncertainty -hold $uncertainty(hold) [get_clocks external_clk]
  foreach {pattern budget} $external_ports {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    set_input_delay -clock external_clk -add_delay -max $budget $inputs
    set_input_delay -clock external_clk -add_delay -min 0 $inputs
    set_output_delay -clock external_clk -add_delay -max $budget $outputs
    set_output_delay -clock external_clk -add_delay -min 0 $outputs
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Worst slack against the external registers alone
set external_setup -
set external_hold -
if {$mode eq "func"} {
  foreach {side figure} {max external_setup min external_hold} {
    # A search frees the path ends of the one before, so each is read at once.
    set slacks {}
    foreach direction {-from -to} {
      foreach end [find_timing_paths $direction [get_clocks external_clk] -path_delay $side] {
        lappend slacks [$end slack]
      }
    }
    if {![llength $slacks]} {
      cannot_run "no path to or from the external registers"
    }
    set $figure [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
  }
}

# Slew against the cells' own limits, the banks' cells included. The bank's
# timing views carry no limit on their pins, so the top's sign-off does not
# see the edge that a top wire delivers to a bank's input cells.
sta::redirect_string_begin
set slew_failed [catch {report_check_types -max_slew -violators} slew_message]
set slew_text [sta::redirect_string_end]
if {$slew_failed} {
  cannot_run "slew report: $slew_message"
}
set slew_lines [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $slew_text]
set slew_failing [llength $slew_lines]
if {$slew_failing != [regexp -all {VIOLATED} $slew_text]} {
  cannot_run "slew report not understood: $slew_text"
}

set figures {setup_wns setup_tns hold_wns hold_tns setup_failing hold_failing slew_failing}
if {$mode eq "func"} {
  lappend figures external_setup external_hold
}
foreach figure $figures {
  if {![string is double -strict [set $figure]]} {
    cannot_run "$figure not understood: [set $figure]"
  }
}

set channel [open $report w]
puts $channel "Flat timing of mouflon_pcr with four pcr_bank instances, mode $mode, corner $corner"
puts $channel ""
puts $channel [format "%-24s %12.1f ps" "setup WNS" $setup_wns]
puts $channel [format "%-24s %12.1f ps" "setup TNS" $setup_tns]
puts $channel [format "%-24s %12d" "setup failing endpoints" $setup_failing]
puts $channel [format "%-24s %12.1f ps" "hold WNS" $hold_wns]
puts $channel [format "%-24s %12.1f ps" "hold TNS" $hold_tns]
puts $channel [format "%-24s %12d" "hold failing endpoints" $hold_failing]
puts $channel [format "%-24s %12d" "pins over their slew limit" $slew_failing]
foreach line [lrange $slew_lines 0 9] {
  puts $channel "  $line"
}
puts $channel ""
if {$mode eq "func"} {
  puts $channel [format "Hull and tile ports against front end and tiler registers clocked %.1f ps after the clk pin," \
    $external_insertion]
  puts $channel "with delays of [join [lmap {pattern budget} $external_ports {string cat "$pattern $budget"}] {, }] ps:"
  puts $channel [format "%-24s %12.1f ps" "setup WNS" $external_setup]
  puts $channel [format "%-24s %12.1f ps" "hold WNS" $external_hold]
  puts $channel ""
}
puts $channel "Constraint warnings on the flat netlist: [llength $sdc_warnings]"
foreach warning $sdc_warnings {
  puts $channel "  $warning"
}
puts $channel ""
close $channel

# ----------------------------------------------------------------------------
# Bank boundary
# ----------------------------------------------------------------------------

# Each bank's mean register clock arrival, early and late
set arrivals [register_arrivals clk]
foreach level [concat top $banks] {
  set sums($level) {0.0 0.0 0}
}
dict for {pin times} $arrivals {
  lassign $sums([owner $pin]) early late count
  set sums([owner $pin]) [list [expr {$early + [lindex $times 0]}] [expr {$late + [lindex $times 1]}] [incr count]]
}
foreach level [concat top $banks] {
  lassign $sums($level) early late count
  if {$count == 0} {
    cannot_run "no clk register in $level"
  }
  set mean_early($level) [expr {$early / $count}]
  set mean_late($level) [expr {$late / $count}]
}
set period [get_property [get_clocks clk] period]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# Cell pins of the bank that face a boundary pin: loads of an input, the
# driver of an output
proc inside_pins {boundary} {
  set net [[$boundary term] net]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    if {[get_property $pin direction] eq [get_property $boundary direction]} {
      lappend pins $pin
    }
  }
  return $pins
}

set groups {req_tab_* req_wr_* req_rd_* req_take* rst_n ret_*}
set pin_channel [open $boundary_report w]
puts $pin_channel "Bank pins, mode $mode, corner $corner, in ps. Arrival and required times are taken at the"
puts $pin_channel "bank's own cell pin next to the boundary, less the bank's mean register clock arrival."
puts $pin_channel "Budget margins: late budget less the late arrival (inputs) or less the top's share after the"
puts $pin_channel "pin (outputs: period less setup uncertainty less the required time), and early arrival less"
puts $pin_channel "the early budget (inputs); negative where the top overruns the bank's budget."
puts $pin_channel ""
puts $pin_channel [format "%-40s %-4s %10s %10s %10s %10s %10s %10s" pin dir late early setup hold "late bgt" "early bgt"]
set budget_kind_worst(late) {}
set budget_kind_worst(early) {}
set budget_over 0
foreach group $groups {
  set worst($group) {}
  set untimed($group) 0
  set budget_worst($group) {}
  foreach bank $banks {
    set boundaries [get_pins -quiet $bank/$group]
    if {![llength $boundaries]} {
      cannot_run "no pin $bank/$group"
    }
    foreach boundary $boundaries {
      set name [get_full_name $boundary]
      set direction [get_property $boundary direction]
      set pins [inside_pins $boundary]
      if {![llength $pins]} {
        cannot_run "no cell pin inside $name"
      }
      set late {}
      set early {}
      set setup {}
      set hold {}
      foreach pin $pins {
        foreach edge {rise fall} {
          set arrival_max [get_property $pin arrival_max_$edge]
          set arrival_min [get_property $pin arrival_min_$edge]
          set slack_max [get_property $pin slack_max_$edge]
          set slack_min [get_property $pin slack_min_$edge]
          if {[finite $slack_max] && [finite $arrival_max]} {
            lappend setup $slack_max
            if {$direction eq "input"} {
              lappend late [expr {$arrival_max - $mean_late($bank)}]
            } else {
              lappend late [expr {$arrival_max + $slack_max - $mean_early($bank)}]
            }
          }
          if {[finite $slack_min] && [finite $arrival_min]} {
            lappend hold $slack_min
            if {$direction eq "input"} {
              lappend early [expr {$arrival_min - $mean_early($bank)}]
            } else {
              lappend early [expr {$arrival_min - $slack_min - $mean_late($bank)}]
            }
          }
        }
      }
      if {![llength $setup] || ![llength $hold]} {
        incr untimed($group)
        puts $pin_channel [format "%-40s %-4s %10s" $name [string range $direction 0 2] untimed]
        continue
      }

      # Inputs: latest and earliest arrival. Outputs: earliest required
      # time for setup, latest for hold.
      if {$direction eq "input"} {
        set late [tcl::mathfunc::max {*}$late]
        set early [tcl::mathfunc::min {*}$early]
      } else {
        set late [tcl::mathfunc::min {*}$late]
        set early [tcl::mathfunc::max {*}$early]
      }
      set setup [tcl::mathfunc::min {*}$setup]
      set hold [tcl::mathfunc::min {*}$hold]

      # Against the bank's budgets
      set port [string range $name [expr {[string first / $name] + 1}] end]
      if {![dict exists $budget_of $port]} {
        cannot_run "no budget for bank port $port"
      }
      lassign [dict get $budget_of $port] budget_late budget_early
      if {$direction eq "input"} {
        set margin_late [expr {$budget_late - $late}]
        set margin_early [expr {$early - $budget_early}]
      } else {
        set margin_late [expr {$budget_late - ($period - $uncertainty(setup) - $late)}]
        set margin_early ""
      }
      foreach {margin kind} [list $margin_late late $margin_early early] {
        if {$margin eq ""} continue
        if {$margin < 0} {
          incr budget_over
        }
        if {![llength $budget_kind_worst($kind)] || $margin < [lindex $budget_kind_worst($kind) 0]} {
          set budget_kind_worst($kind) [list $margin $name]
        }
        if {![llength $budget_worst($group)] || $margin < [lindex $budget_worst($group) 0]} {
          set budget_worst($group) [list $margin $name $kind]
        }
      }
      puts $pin_channel [format "%-40s %-4s %10.1f %10.1f %10.1f %10.1f %10.1f %10s" $name [string range $direction 0 2] \
        $late $early $setup $hold $margin_late \
        [expr {$margin_early eq "" ? "-" : [format %.1f $margin_early]}]]

      set record [list $direction $late $early $setup $hold $name]
      if {![llength $worst($group)]} {
        set worst($group) [list $record $record $record]
        continue
      }
      lassign $worst($group) by_late by_setup by_hold
      if {($direction eq "input" && $late > [lindex $by_late 1]) || ($direction eq "output" && $late < [lindex $by_late 1])} {
        set by_late $record
      }
      if {$setup < [lindex $by_setup 3]} {
        set by_setup $record
      }
      if {$hold < [lindex $by_hold 4]} {
        set by_hold $record
      }
      set worst($group) [list $by_late $by_setup $by_hold]
    }
  }
}
close $pin_channel

# Group summary. The share of the top is the input or output delay that
# the bank's constraints would need to see the same path.
set channel [open $report a]
puts $channel "Bank boundary, worst pin of each group over the four banks, in ps from the bank's mean register"
puts $channel "clock arrival."
puts $channel "Top share is the input or output delay that reproduces the flat path at the bank, with a period"
puts $channel "of [format %.1f $period] and uncertainty [format %.1f $uncertainty(setup)] setup, [format %.1f $uncertainty(hold)] hold."
puts $channel ""
puts $channel [format "%-10s %-4s %10s %10s %10s %10s %8s %10s  %s" group dir "top max" "top min" setup hold untimed \
  "budget" "worst setup pin"]
foreach group $groups {
  if {![llength $worst($group)]} {
    puts $channel [format "%-10s %-4s %10s %10s %10s %10s %8d %10s" $group - - - - - $untimed($group) -]
    continue
  }
  lassign $worst($group) by_late by_setup by_hold
  set direction [lindex $by_late 0]
  if {$direction eq "input"} {
    set share_max [lindex $by_late 1]
    set share_min [lindex $by_hold 2]
  } else {
    set share_max [expr {$period - $uncertainty(setup) - [lindex $by_late 1]}]
    set share_min [expr {$uncertainty(hold) - [lindex $by_hold 2]}]
  }
  puts $channel [format "%-10s %-4s %10.1f %10.1f %10.1f %10.1f %8d %10.1f  %s" $group [string range $direction 0 2] \
    $share_max $share_min [lindex $by_setup 3] [lindex $by_hold 4] $untimed($group) \
    [lindex $budget_worst($group) 0] [lindex $by_setup 5]]
}
puts $channel ""
puts $channel "Budget is the least margin of the group's pins against the bank's budgets (late and early edges;"
puts $channel "negative where the top overruns one), as in the pin report."

puts $channel ""
puts $channel "Mean register clock arrival, early and late:"
foreach level [concat top $banks] {
  puts $channel [format "  %-10s %8.1f %8.1f ps" $level $mean_early($level) $mean_late($level)]
}
puts $channel ""
close $channel

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
foreach group $groups {
  if {![llength $worst($group)]} continue
  lassign $worst($group) by_late by_setup by_hold
  set channel [open $report a]
  puts $channel "\nWorst setup and hold through $group: [lindex $by_setup 5], [lindex $by_hold 5]"
  close $channel
  report_checks -through [get_pins [lindex $by_setup 5]] -path_delay max -format full_clock_expanded \
    -fields $fields -digits 1 >> $report
  report_checks -through [get_pins [lindex $by_hold 5]] -path_delay min -format full_clock_expanded \
    -fields $fields -digits 1 >> $report
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner, hold at the slow and the fast one,
# slew at both.
set judged [dict get {SS {setup hold} FF {hold} TT {}} $corner]
set failed {}
foreach check $judged {
  if {[set ${check}_wns] < 0.0} {
    lappend failed $check
  }
}
if {$slew_failing > 0} {
  lappend failed slew
}

# The budgets count from the slow corner's arrivals: judged there.
if {$corner eq "SS" && $budget_over > 0} {
  lappend failed budget
}
set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
if {![llength $judged]} {
  set verdict "reported only"
}
set summary [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing; %d pins over their slew limit" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing $slew_failing]
if {$mode eq "func"} {
  append summary [format "; external registers at %.1f ps: setup %.1f ps, hold %.1f ps" $external_insertion \
    $external_setup $external_hold]
}
append summary [format "; bank budgets: %d pin edges overrun, late margin %.1f ps (%s), early margin %.1f ps (%s)" \
  $budget_over {*}$budget_kind_worst(late) {*}$budget_kind_worst(early)]
append summary ": $verdict"
if {[llength $failed] && $allow_violations} {
  append summary ", allowed by FLAT_ALLOW_VIOLATIONS"
}
set channel [open $report a]
puts $channel "\n$summary"
close $channel
puts $summary

if {[llength $failed] && !$allow_violations} {
  exit 1
}
exit 0
