# ============================================================================
# fix_mouflon_pcr.tcl : the top's settings of the repair of single endpoints
# after the ECO stage (fix.tcl)
# ============================================================================

# Partition cells, whose input pins are timed with more setup uncertainty
set partition_master pcr_bank

# The partition's timing models carry the derates of its input paths (their
# setup and hold constraints are raised by what the derates take from each
# pin), but their constraints are scalars, written at an ideal input slew:
# the partitions' inputs are repaired with 10 ps more setup uncertainty than
# the constraints' 27 ps, for the first cells' slew.
set fix_partition_setup_uncertainty_ps 37

# Register data pins below 12 ps of hold slack at either corner get a buffer
# of their own where their setup slack is at least 60 ps: sign-off missed
# hold on two hull data inputs by 0.7 and 0.4 ps (run mouflon_pcr_route_eighth),
# and flat timing in shift mode missed one of them by 5.5 ps.
set hold_fix_target_ps       12
set hold_fix_setup_guard_ps  60

# Every signal net is routed again, as in the ECO stage. In trials of this
# stage on the ECO stage's database of run mouflon_pcr_route_eighth, routing
# only the changed nets (and then also the 913 nets whose guides came within
# a micron of a new or resized cell) left detailed routing at 38 and 34
# spacing violations on M1 and M2 that its iterations did not mend. With
# every net rerouted the setup paths' wires change too, so setup is repaired
# to 10 ps by sizing first.
set fix_route_all        1
set fix_setup_margin_ps  10

# Standard-cell inputs above 300 ps of slew on the ECO stage's extracted
# wires get a buffer of their own (limit 320 ps)
set fix_slew_target_ps  300
set fix_slew_buffer     BUFx6f_ASAP7_75t_R
