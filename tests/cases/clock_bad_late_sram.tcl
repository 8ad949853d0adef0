# ============================================================================
# clock_bad_late_sram.tcl : reorder-buffer SRAM clock pin 150 ps late
# ============================================================================

set sram [lindex [get_cells -filter "ref_name == fakeram7_64x256" *] 0]
set clock_pin [get_pins [get_full_name $sram]/clk]
set driver {}
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
set_assigned_delay -net -from $driver -to $clock_pin 150
puts "bad case: [get_full_name $clock_pin] reached 150 ps after [get_full_name $driver]"
