# ============================================================================
# flat_bad_boundary.sdc : one bank table pin held to 50 ps
# ============================================================================

set_max_delay 50 -through [get_pins u_bank_nw/req_tab_valid]
