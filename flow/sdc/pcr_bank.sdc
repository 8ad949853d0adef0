# ============================================================================
# pcr_bank.sdc : bank partition constraints, func and shift modes
# ============================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
# The flow's own mode times everything as func, with scan_en left free, so
# that repair buffers the scan enable and mends hold on the shift paths.
if {$mode ni {func shift flow}} {
  error "pcr_bank.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode in {func flow}} {
  set clk_period 888.8
} else {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical-only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode select the mode: both 0 in func, both 1 in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]

  # scan_en settles during a slow shift cycle ahead of each capture edge, and
  # in sign-off it is held by case analysis in both modes. Its setup at the
  # core clock is not a path, so the flow mends only its hold and slew.
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# The timing model of the block is written without port drivers, because
# write_timing_model counts a driving cell into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]

if {$mode in {func flow}} {
  # Budgets from flat timing of the routed top with its four routed banks
  # (budgets document, section 5): each late edge lies between the latest
  # arrival that flat timing found at that group of pins in any bank and the
  # latest arrival that the bank met there, and the early edges lie below the
  # earliest flat arrivals (req_tab_* no sooner than 140 ps, the top
  # registers' outputs no sooner than 76 ps after the mean register clock).

  # Table operation from the top's arbiter, about 250 um away. The index and
  # valid bits reach the table SRAMs' address and enable pins and have the
  # least room in the bank; the rest of the operation reaches registers.
  set tab_address [get_ports {req_tab_index* req_tab_valid}]
  set tab_operation [get_ports {req_tab_beats* req_tab_count* req_tab_create req_tab_line*
    req_tab_pending req_tab_segment* req_tab_spilled req_tab_tag*}]
  set_input_delay {*}$outside -max 585 $tab_address
  set_input_delay {*}$outside -max 680 $tab_operation
  set_input_delay {*}$outside -min 100 [get_ports req_tab_*]

  # Ring requests, take and core reset, straight from top registers. The
  # write data and the upper row bits reach the ring SRAMs' data and address
  # pins; the lowest row bit selects the SRAM pair and has the least room.
  set top_registered [get_ports {req_wr_valid req_wr_row[0] req_rd_* req_take*}]
  set_input_delay {*}$outside -max 480 [get_ports req_wr_data*]
  set_input_delay {*}$outside -max 410 [get_ports {req_wr_row[1] req_wr_row[2] req_wr_row[3]
    req_wr_row[4] req_wr_row[5] req_wr_row[6] req_wr_row[7] req_wr_row[8]}]
  set_input_delay {*}$outside -max 355 $top_registered
  set_input_delay {*}$outside -max 424 [get_ports rst_n]
  set_input_delay {*}$outside -min 50 [get_ports {req_wr_* req_rd_* req_take* rst_n}]

  # Return bus, bank registers captured at the spine. The beats have the
  # least room in the bank; the table's results, the clear and the write
  # buffer state have more.
  set_output_delay {*}$outside -max 530 [get_ports ret_beat_*]
  set_output_delay {*}$outside -max 600 [get_ports {ret_tab_* ret_clear_done ret_wbuf_full}]
  set_output_delay {*}$outside -min 0 [get_ports ret_*]

  # Scan ports
  set scan_ports [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$outside -max 267 $scan_ports
  set_input_delay {*}$outside -min 0 $scan_ports
  set_output_delay {*}$outside -max 267 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  # Every port at 30% of the shift period, with the early edges of func
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_input_delay {*}$outside -min 100 [get_ports req_tab_*]
  set_input_delay {*}$outside -min 50 [get_ports {req_wr_* req_rd_* req_take* rst_n}]
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
