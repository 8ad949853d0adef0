# ============================================================================
# flow_bad_unmatched.sdc : bank constraints naming a port that does not exist
# ============================================================================

source flow/sdc/pcr_bank.sdc

# Return bus load under a misspelt port name
set_load 5 [get_ports ret_tabel_*]
