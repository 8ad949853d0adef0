=============================================================================
Run pcr_bank_route_fifteenth: fast-corner early budgets with the fix stage
=============================================================================

1 Run
=====

Trial build of the bank with the early input budgets of run
``pcr_bank_route_eleventh``: 60 ps on ``req_tab_*``, 40 ps on
``req_wr_data*`` and 30 ps on the other inputs, in the constraints and in the
sign-off configuration. The inputs are those of commit 93d96c9 with the
change of commit 2a28dca undone (``git show 2a28dca -- flow/sdc/pcr_bank.sdc
signoff/pcr_bank.toml | git apply -R``); nothing else differs. Against run
``pcr_bank_route_eleventh``, which missed setup with these budgets, the flow
now has the fix stage after the ECO stage (run ``pcr_bank_route_fourteenth``).

The build folder was seeded with the bank's synthesis of run
``pcr_bank_route_fourteenth``, whose inputs are the same; every later stage
reran by its content stamp. ``make build/pcr_bank/10_final.odb THREADS=4``
ran from 19:08 to 20:27, then ``make pcr_bank-handoff THREADS=4`` and
``signoff run signoff/pcr_bank.toml -j 4``. ``pcr_bank_route_fifteenth.png``
beside this record is the final bank. The constraints of main were not
changed by this run: main's bank is still that of run
``pcr_bank_route_fourteenth``, and main's top is laid out against that bank.

2 Stages
========

Figures at the slow corner from each stage's own report.

=======================  =======================  ============================  ============================
Stage                    Figure                   ``pcr_bank_route_eleventh``   ``pcr_bank_route_fifteenth``
=======================  =======================  ============================  ============================
Clock tree               setup, hold (ps)         +4.9, +16.5                   +4.9, +16.5
Global route             setup, hold (ps)         -11.7, +12.1                  -11.7, +12.1
ECO, rerouted            setup, hold (ps)         -7.5, +15.3                   -7.5, +15.3
Fix, rerouted (final)    setup, hold (ps)         (no fix stage)                +6.1, +15.3
=======================  =======================  ============================  ============================

The stages up to global route repeat run ``pcr_bank_route_eleventh``
(5,634 hold buffers after the tree against 5,370 with the budgets of main),
and the ECO stage's routed database has the -7.5 ps of that run's final
stage. The fix stage resized five cells on 9 nets, inserted no hold buffer,
and routed every signal net again; detailed routing ended with no violation
(20 minutes, peak 10.0 GB).

.. code-block:: text

   worst setup after the repair to 10.0 ps: u_ring.u_pair0_high.u_macro/wd_in[7] 4.9 ps
   worst setup after the repair to 10.0 ps: u_ring.u_pair0_high.u_macro/addr_in[2] 7.4 ps
   after, slow corner: 0 endpoints below the target
   after, fast corner: 0 endpoints below the target
   fix: 9 nets changed; every signal net routed again

3 Sign-off
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 416 s
         setup/func/SS   +6.75 ps, req_wr_valid to u_ring.u_pair0_high.u_macro/wd_in[7]
         hold/func/FF    +15.8 ps, scan_in[1] to u_return.u_rrq_0.entry[0].data[134]_reg/SI
   PASS  ir           2 of 2 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 654 s
         note: survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
         note: survivor 107 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck at 1
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=11289 cell_area_um2=3103.4 power_mw=41.326 setup_slack_ns=0.00675
            hold_slack_ns=0.015821 ir_drop_pct=0.564
   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

=====================================  ==============================  ==============================
Figure                                 ``pcr_bank_route_fourteenth``   ``pcr_bank_route_fifteenth``
=====================================  ==============================  ==============================
Early budgets, table / data / other    100 / 50 / 50 ps                60 / 40 / 30 ps
Setup, SS (ps)                         +0.7                            +6.75
Hold, FF (ps)                          +14.4                           +15.8
Cell area (um2)                        3,099                           3,103
Power (mW)                             41.3                            41.3
Mutants caught, all / control draw     28 of 30 / 19 of 20             29 of 30 / 19 of 20
=====================================  ==============================  ==============================

The bank with the fast-corner budgets ends SIGNOFF PASS and meets setup by
more than the bank of main: the fix stage repairs on extracted wires what
the earlier ECO stage left, so the extra hold buffers no longer cost setup.
Its fast-corner hold check now holds the bank's inputs to early edges below
the top's earliest fast-corner arrivals (budgets document, section 5).

4 The top against this bank
===========================

The top was built against this bank's views in the same trial folder by
``make mouflon_pcr-handoff THREADS=8`` from 20:59, from its synthesis on.
Figures at the slow corner from each stage's own report:

========================  ===============================  ===============================
Stage                     Top of main, WNS/TNS/hold        Top of this bank, WNS/TNS/hold
========================  ===============================  ===============================
Clock tree, repair        9.6 / 0.0 / 9.1                  6.6 / 0.0 / 6.7
Global route, repair      0.3 / 0.0 / 2.4                  10.0 / 0.0 / 6.6
ECO, extracted, before    -33.6 / -225.9 / 5.2             -58.5 / -248.5 / 5.5
========================  ===============================  ===============================

The top of main is that of run ``mouflon_pcr_route_fifteenth``, laid out
against the bank of run ``pcr_bank_route_fourteenth``.

Global route ended with no overflow and detailed routing with no violation.
The ECO stage then stopped in OpenROAD's hold repair with RSZ-3009
(``insert_buffer failed on drvr_pin '_73115_/Y'``, after RSZ-3015 "no loads
specified"): ``_73115_`` is an inverter whose net ``req_wr_data[138]`` has
the pin ``u_bank_nw/req_wr_data[138]`` as its only load. This is the failure
that run ``mouflon_pcr_route_twelfth`` met without cell mirroring; run
``mouflon_pcr_route_thirteenth`` avoided it by buffering the bank pins below
the hold margin ahead of hold repair, in a trial copy of the ECO script.

5 Not checked
=============

The top against this bank did not get past its ECO stage, so neither its
sign-off, flat timing nor the own checks of layout ran with it; adopting
these budgets means building the top again and getting its ECO stage past
RSZ-3009. Every path through an SRAM is an estimate,
since the SRAM views are typical-only.
