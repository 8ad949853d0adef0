# ============================================================================
# eco_pcr_bank.tcl : bank-only settings of the ECO stage
# ============================================================================

# Setup is repaired again after hold, keeping every hold buffer, to 35 ps,
# as at the top (eco.tcl). Hold buffers on the write data inputs took the
# ring SRAMs' data pins from setup met to -14.8 ps after the reroute on the
# bank of run pcr_bank_route_twelfth, whose setup repair had ended at
# +7.1 ps before them.
set eco_setup_after_hold        1
set eco_setup_after_hold_margin 35
