# ============================================================================
# views_corner.tcl : timing model of a routed block at one corner
# ============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
#
# write_timing_model leaves out the constraints' derates: its output is the
# same with them and without. The top derates the model's clock-to-output
# arcs as its own cells, which covers the block's output paths, but the
# setup and hold constraints of the input pins count the block's input paths
# and clock tree underated. Each input pin's setup and hold constraints are
# therefore raised by what the block's derates take from that pin's worst
# path inside the block, written beside the model as LEVEL_CORNER.derate.
# The port's own arrival is taken out of each slack, since the input delays
# count from a register clock pin inside the block, whose late derate the
# top's launching register does not have. (The reference pin's clock path
# earns no reconvergence credit, so none is left in the slacks.)
set level     $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set corner    $::env(VIEW_CORNER)
set view_dir  [file join $level_dir views]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db [file join $level_dir 10_final.odb]
read_spef [file join $level_dir 10_final.spef]

# Constraints without port drivers, which the top adds
set timing_model_view 1
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner [file join $view_dir ${level}_$corner.lib]

# Mean, least and greatest register clock arrival behind the clock pin, which
# the top balances its own registers against
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set fh [open [file join $view_dir ${level}_$corner.latency] w]
puts $fh [format "%.1f %.1f %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $fh

# ----------------------------------------------------------------------------
# Derates of the input paths
# ----------------------------------------------------------------------------

# A timing figure in ps, or empty where it is none (unconstrained, infinite)
proc finite_ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}

# Each input's worst setup slack plus its late arrival, and worst hold slack
# less its early arrival (both empty where the input reaches no check)
proc port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    set setup [finite_ps [get_property $port slack_max]]
    set hold  [finite_ps [get_property $port slack_min]]
    set late {}
    set early {}
    foreach edge {rise fall} {
      set time [finite_ps [get_property $pin arrival_max_$edge]]
      if {$time ne ""} { lappend late $time }
      set time [finite_ps [get_property $pin arrival_min_$edge]]
      if {$time ne ""} { lappend early $time }
    }
    set pair {}
    lappend pair [expr {$setup ne "" && [llength $late] ? $setup + [tcl::mathfunc::max {*}$late] : ""}]
    lappend pair [expr {$hold ne "" && [llength $early] ? $hold - [tcl::mathfunc::min {*}$early] : ""}]
    dict set slacks [get_full_name $port] $pair
  }
  return $slacks
}

set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]

# Raise of each input's constraints, in ps, none below 0
set raise {}
foreach name [dict keys $derated] {
  lassign [dict get $derated $name] setup_d hold_d
  lassign [dict get $underated $name] setup_u hold_u
  set pair {}
  foreach with [list $setup_d $hold_d] without [list $setup_u $hold_u] {
    if {$with ne "" && $without ne ""} {
      lappend pair [expr {max(0.0, $without - $with)}]
    } else {
      lappend pair ""
    }
  }
  dict set raise $name $pair
}

# Rewrite the model: the values of every setup_rising and hold_rising
# constraint of an input pin are raised.
set lib_file [file join $view_dir ${level}_$corner.lib]
set fh [open $lib_file r]
set lines [split [read $fh] "\n"]
close $fh
set out {}
set pin ""
set check ""
set raised 0
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set check [expr {$type eq "setup_rising" ? 0 : ($type eq "hold_rising" ? 1 : "")}]
  } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    if {![dict exists $raise $pin]} {
      error "views: $pin has a [lindex {setup hold} $check] constraint but no input slack"
    }
    set add [lindex [dict get $raise $pin] $check]
    if {$add eq ""} {
      error "views: $pin has a [lindex {setup hold} $check] constraint but no [lindex {setup hold} $check] slack"
    }
    set new {}
    foreach value [split $numbers ","] {
      lappend new [format "%.5f" [expr {[string trim $value] + $add}]]
    }
    set line "$head[join $new ,]$tail"
    incr raised
  }
  lappend out $line
}
if {!$raised} {
  error "views: no setup or hold constraint found in $lib_file"
}
set fh [open $lib_file w]
puts -nonewline $fh [join $out "\n"]
close $fh

set fh [open [file join $view_dir ${level}_$corner.derate] w]
puts $fh "# Generated by views_corner.tcl: raise of each input pin's setup and hold"
puts $fh "# constraints (ps) for the derates, $level at $corner"
foreach name [lsort -dictionary [dict keys $raise]] {
  lassign [dict get $raise $name] setup hold
  puts $fh [format "%-28s %8s %8s" $name \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
close $fh
puts "views: $raised constraint values raised for the derates"
