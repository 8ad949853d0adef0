# ============================================================================
# mouflon_pcr_backend.tcl : subsystem top settings from clock tree to GDS
# ============================================================================

# Clock tree
# With a hold margin of 10 ps the hull data inputs still missed by 7.9 ps
# at the fast corner once extracted, so the top repairs to 20 ps as the bank.
set cts_buffers         {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer     BUFx16f_ASAP7_75t_R
# Leaf clusters of at most 16 sinks within 30 um: with 20 within 50 um, the
# leaf buffer of the refill's AXI4 address registers stood 35 um from them,
# and 3 of their clock pins reached 67.2 ps of slew at the typical corner
# (run mouflon_pcr_route_second), 50 ps behind the port registers' mean.
set cts_cluster_size    16
set cts_cluster_um      30
set hold_margin         20
set gate_fanout         16
set gate_span_um        40
set gate_master         ICGx4_ASAP7_75t_R
set balance_clocks      {clk hclk}
set delay_buffer        BUFx2_ASAP7_75t_R
set delay_step_ps       18
set balance_rounds      0
set sram_clock_buffer   BUFx8_ASAP7_75t_R
set sram_candidates     8
set sram_stage_ps       70
set sram_leaves         1
set sram_late_ps        {}
set early_registers     {}
set early_clock_ps      0

# Partition clock trunks
set partition_clock     clk
set partition_clock_pin clk
set trunk_buffer        BUFx16f_ASAP7_75t_R
set trunk_step_um       60
set feed_max_delays     40

# Routing
set eco_slew_after_hold 1
set layer_adjustment    0.25
set route_iterations    64
# Gaps between LVT cells take LVT fillers: the filler placer matches each
# gap's implant layer (DPL-0050 without them).
set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
