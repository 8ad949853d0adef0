# ============================================================================
# clock_bad_late_gate.tcl : one u_bank_se clock gate slowed to 1 ns
# ============================================================================

set gate [get_full_name [lindex [get_cells u_bank_se/* -filter "ref_name =~ ICG*"] 0]]
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 1000
puts "bad case: $gate takes 1000 ps from CLK to GCLK"
