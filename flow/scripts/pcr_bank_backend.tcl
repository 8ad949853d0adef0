# ============================================================================
# pcr_bank_backend.tcl : bank partition settings from clock tree to GDS
# ============================================================================

# Clock tree
set cts_buffers         {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer     BUFx16f_ASAP7_75t_R
set cts_cluster_size    20
set cts_cluster_um      50
set hold_margin         20
set gate_fanout         16
set gate_span_um        40
set gate_master         ICGx5_ASAP7_75t_R
set balance_clocks      clk
set delay_buffer        BUFx2_ASAP7_75t_R
set delay_step_ps       18
# One round of delay buffers brings the free registers and the early gate
# copies up to the register mean; the late copies stay. Without it, the
# tree of commit dcefd96 clocked the free registers about 60 ps ahead of
# most gated ones (100 ps at worst), and the hold repair of the scan paths
# between them ran out of buffers (RSZ-0060, at 6,400).
set balance_rounds      1
set balance_target      mean
set hold_buffer_percent 60
set sram_clock_buffer   BUFx8_ASAP7_75t_R
set sram_candidates     8
set sram_stage_ps       70
set sram_leaves         1

# The ring SRAMs' write data arrives late and their read data has about
# 170 ps to spare, so their clocks come after the registers' mean. At 40 ps
# the SRAMs' address and data inputs missed setup by 21.0 ps (run
# pcr_bank_route_fourth). At 60 ps they came 87 ps after the extracted mean,
# since the tree stage's estimate of the mean stood 34 ps above it, and the
# bank reached 366.2 ps from its clock pin, over the 350 ps limit (run
# pcr_bank_route_sixth). At 35 ps, with the write buffer and the request
# entries loaded early (commits 65b0974 and f1d59f1), setup passed by 1.5 ps
# and the insertion was 306.9 ps (run pcr_bank_sram_35).
set sram_late_ps        {fakeram_256x128 35}

# No register is clocked early. The registered buffer hits are fed from
# inputs that arrive about 360 ps after the mean register clock, and with a
# clock 50 ps early they missed by 42 ps at the clock tree, while their path
# into the return register had 84 ps to spare.
set early_registers     {}
set early_clock_ps      0

# Routing
set layer_adjustment    0.25
set route_iterations    64
set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
