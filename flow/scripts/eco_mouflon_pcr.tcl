# ============================================================================
# eco_mouflon_pcr.tcl : top-only edits of the ECO stage, ahead of its repairs
# ============================================================================

# Sourced by eco.tcl on the routed top. test_mode is held by case analysis
# in the flow, so buffer_ports left its port without a buffer and the
# repairs left its net as a constant: sign-off read 0.365 ns of slew there,
# over the 0.32 ns limit (run mouflon_pcr_route_third). The port gets a
# buffer beside it, and the net is repaired with the case analysis lifted,
# then held again, so that no timing repair works on test-mode paths.
set test_port [get_ports -quiet test_mode]
if {[llength $test_port]} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm test_mode]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $loads]} {
    error "eco_mouflon_pcr: the test_mode port drives no pin"
  }
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered
  unset_case_analysis $test_port
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_port
  puts "eco_mouflon_pcr: test_mode port buffered ahead of [llength $loads] pins"
}
