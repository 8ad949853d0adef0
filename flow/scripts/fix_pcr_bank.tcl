# ============================================================================
# fix_pcr_bank.tcl : bank-only settings of the fix stage
# ============================================================================

# Setup is repaired to 10 ps by sizing only, on the ECO stage's extracted
# wires. The ECO stage's hold buffers on the ring inputs get no wire until
# they are routed: on the bank of run pcr_bank_route_twelfth a BUFx2 of them
# drove a ring SRAM's data pin with 62 ps and left it 14.8 ps short, and a
# second setup repair in the ECO stage itself took it to -43.2 ps (run
# pcr_bank_route_thirteenth). Every signal net is routed again, as in the
# ECO stage: with only the 16 changed nets and their 317 neighbours rerouted,
# detailed routing of that bank still had 98 violations after ten passes.
set fix_setup_margin_ps     10
set fix_route_all           1
set hold_fix_target_ps      12
set hold_fix_setup_guard_ps 60
