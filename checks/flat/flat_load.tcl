# ============================================================================
# flat_load.tcl : both levels read into one timing session
# ============================================================================

set corner   $::env(FLAT_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set banks    {u_bank_nw u_bank_ne u_bank_sw u_bank_se}

# Cells with a layout and no timing view
set physical_only {TAPCELL_* FILLER* DECAP*}

proc cannot_run {message} {
  puts "ERROR $message"
  exit 2
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    cannot_run "missing input: $path"
  }
}

# Warnings of one command, printed and returned
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    cannot_run $message
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

proc read_corner_libraries {} {
  set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {R L SL} {
    foreach {group date} $groups {
      set name asap7sc7p5t_${group}_${vt}VT_$::corner\_nldm_$date.lib
      set path [lindex [glob -nocomplain $::lib_dir/$name $::lib_dir/$name.gz] 0]
      require_file $path
      read_liberty $path
    }
  }

  # The SRAMs have a typical view only, read at every corner.
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    require_file $::lib_dir/$sram.lib
    read_liberty $::lib_dir/$sram.lib
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

proc link_netlists {top netlists} {
  foreach netlist $netlists {
    require_file $netlist
    read_verilog $netlist
  }
  link_design $top

  # A module or cell that was not found is linked as an empty box.
  set missing {}
  foreach cell [get_cells -hier *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set reference [get_property $cell ref_name]
    set physical 0
    foreach pattern $::physical_only {
      if {[string match $pattern $reference]} {
        set physical 1
      }
    }
    if {!$physical && $reference ni $missing} {
      lappend missing $reference
    }
  }
  if {[llength $missing]} {
    cannot_run "no netlist or Liberty for [join $missing {, }]"
  }
}

proc require_hierarchy {} {
  foreach bank $::banks {
    set cell [get_cells -quiet $bank]
    if {![llength $cell] || [get_property $cell ref_name] ne "pcr_bank" || ![get_property $cell is_hierarchical]} {
      cannot_run "$bank is not linked to the pcr_bank netlist"
    }
  }
  set srams 0
  foreach cell [all_registers -cells] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
      incr srams
    }
  }
  if {$srams != 25} {
    cannot_run "expected 25 SRAMs in the flat netlist, found $srams"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# SPEF files as {path instance}, an empty instance for the top
proc read_parasitics {files} {
  foreach {path instance} $files {
    require_file $path
    if {$instance eq ""} {
      set warnings [capture [list read_spef $path]]
    } else {
      set warnings [capture [list read_spef -path $instance $path]]
    }
    if {[llength $warnings]} {
      cannot_run "$path does not match the netlist ([llength $warnings] warnings)"
    }
  }

  # Every driver with a load must be annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    cannot_run "parasitic annotation report not understood"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      cannot_run "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    cannot_run "[llength $loaded] loaded nets have no parasitics, such as [lindex $loaded 0]"
  }
  puts "parasitics: $count drivers unannotated, none with a load"
}

# ----------------------------------------------------------------------------
# Clock gates in shift mode
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an integrated clock gate whose test
# enable is held at 1, so in shift mode most registers would be unclocked.
# Such a gate gets its test enable held at 0 and its enable check disabled,
# which leaves it a plain clock buffer, as it is in shift.
proc free_clock_gates {} {
  set test_enables {}
  foreach gate [get_cells -hier -filter "ref_name =~ ICG*" *] {
    set test_enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
      lappend test_enables $test_enable
      set_disable_timing -from CLK -to ENA $gate
    }
  }
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
  }

  # Each gate warns that its pin differs from the propagated value.
  sta::redirect_string_begin
  sta::worst_slack_cmd max
  sta::redirect_string_end
  puts "clock gates: [llength $test_enables] with the test enable held at 1 made transparent"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# {pin {early late}} for every register clock pin of the clock, in ps after
# its active edge
proc register_arrivals {clock_name} {
  set clock [get_clocks $clock_name]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set arrivals {}
  foreach {edge offset} [list rise 0.0 fall $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        cannot_run "no clock arrival at [get_full_name $pin]"
      }
      dict set arrivals [get_full_name $pin] [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  if {![dict size $arrivals]} {
    cannot_run "$clock_name reaches no register"
  }
  return $arrivals
}

# The level that holds a pin: a bank instance or top
proc owner {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::banks} {
    return $head
  }
  return top
}

proc is_sram {pin_name} {
  if {![info exists ::sram_cells]} {
    set ::sram_cells {}
    foreach cell [all_registers -cells] {
      if {[string match fakeram* [get_property $cell ref_name]]} {
        dict set ::sram_cells [get_full_name $cell] 1
      }
    }
  }
  return [dict exists $::sram_cells [join [lrange [split $pin_name /] 0 end-1] /]]
}
