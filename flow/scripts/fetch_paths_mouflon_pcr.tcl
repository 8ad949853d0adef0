# ============================================================================
# fetch_paths_mouflon_pcr.tcl : placed timing of the fetch round trip
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage [file join $level_dir 6_dpl.odb]
load_constraints
estimate_parasitics -placement

# Each leg of the ring read is timed through the pins of every partition, so
# the north pair (the far end from the tile ports) shows next to the south pair.
set legs {
  table_request  {req_tab_*}
  table_result   {ret_tab_*}
  ring_read      {req_rd_* req_take*}
  read_beat      {ret_beat_*}
}

set summary [file join $level_dir fetch_paths.rpt]
set paths [file join $level_dir fetch_paths.full.rpt]
set fh [open $summary w]
puts $fh [format "%-16s %-12s %10s  %s" leg partition slack_ps "startpoint -> endpoint"]
close $fh
file delete $paths

set banks [lsort [lmap cell [get_cells -filter "ref_name == pcr_bank" *] {get_full_name $cell}]]
foreach {leg patterns} $legs {
  foreach bank $banks {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $bank/$pattern]
    }
    set fh [open $summary a]
    foreach path_end [find_timing_paths -through $pins -path_delay max] {
      set start [[[$path_end path] start_path] pin]
      puts $fh [format "%-16s %-12s %10.1f  %s -> %s" $leg $bank [sta::time_sta_ui [$path_end slack]] \
        [get_full_name $start] [get_full_name [$path_end pin]]]
    }
    close $fh
    report_checks -through $pins -path_delay max -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 1 >> $paths
  }
}
puts [read [open $summary]]
