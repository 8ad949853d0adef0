# ============================================================================
# timing_util.tcl : setup checks and timing reports of a stage
# ============================================================================

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc require_clean_setup {} {
  with_output_to_variable findings {
    check_setup -verbose
  }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "timing: check_setup is not clean"
  }
  puts "timing: check_setup clean"
}

proc report_stage_timing {name} {
  set file [file join $::level_dir $name.timing.rpt]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set fh [open $file w]
  puts $fh [format "%-22s %10.1f" setup_wns_ps $wns]
  puts $fh [format "%-22s %10.1f" setup_tns_ps $tns]
  puts $fh [format "%-22s %10.1f" hold_wns_ps $hold]
  puts $fh [format "%-22s %10d" cells [llength [[ord::get_db_block] getInsts]]]
  puts $fh [format "%-22s %10.1f" cell_area_um2 [design_cell_area]]
  close $fh
  puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $name $wns $tns $hold]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $::level_dir $name.paths.rpt]
  report_checks -path_delay min -group_path_count 3 -digits 1 >> [file join $::level_dir $name.paths.rpt]
}

# Standard-cell area without taps and macros, in um2
proc design_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Clock latency and skew of every clock at both corners
proc report_clock_tree {name} {
  set file [file join $::level_dir $name.clock.rpt]
  report_clock_latency -include_internal_latency -digits 1 > $file
  report_clock_skew -setup -include_internal_latency -digits 1 >> $file
  report_clock_skew -hold -include_internal_latency -digits 1 >> $file
}
