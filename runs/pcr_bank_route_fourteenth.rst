==========================================================================
Run pcr_bank_route_fourteenth: dropping write buffer, fix stage after ECO
==========================================================================

1 Run
=====

The build of runs ``pcr_bank_route_twelfth`` and ``pcr_bank_route_thirteenth``
was continued at commit 5f5aad4 by ``make -j2 signoff THREADS=8
CHECK_THREADS=4``, from 17:27 to 17:49. The ECO stage ran again without the
second setup repair and gave exactly the database of run
``pcr_bank_route_twelfth`` (setup -14.8 ps, TNS -25.7 ps, hold +15.3 ps on
its extracted wires). The bank's new fix stage then repaired setup to 10 ps by
sizing only on those wires, checked hold at both corners and routed every
signal net again, and the final stage, the views and the sign-off run
followed. The RTL is that of commit d2127cf, whose write buffer drops a
waiting line when its row is written again, with the early input budgets of
100 and 50 ps. ``pcr_bank_route_fourteenth.png`` beside this record is the
final bank.

2 Result
========

The fix stage resized cells on 16 nets and inserted no hold buffer. Its
report after the sizing:

.. code-block:: text

   worst setup after the repair to 10.0 ps: u_ring.u_pair0_low.u_macro/wd_in[117] 1.3 ps
   worst setup after the repair to 10.0 ps: u_ring.u_pair0_high.u_macro/addr_in[5] 5.7 ps
   after, slow corner: 0 endpoints below the target
   after, fast corner: 0 endpoints below the target
   fix: 16 nets changed; every signal net routed again

Detailed routing ended with no violation, and the final stage reports setup
+1.3 ps and hold +15.1 ps.

3 Sign-off
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 237 s
   PASS  bench        15 of 15 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 409 s
         note: survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
         note: survivor 6 (all): rtl/bank/pcr_bank_ring.v:65: u_ring.buffer_valid[0] stuck at 1
               in 'buffer_valid[0] & buffer_valid[1]', in the logic of u_ring.slot_take
         note: survivor 107 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck
               at 1 in 'req_tab_valid & ~req_tab_index[0]', in the logic of u_table.select_0
   FAIL  record       20 of 21 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
               bench_rewrite_hull0_wait_cycles_least
   figures: synth_cells=11289 cell_area_um2=3098.7 power_mw=41.308 setup_slack_ns=0.000667
            hold_slack_ns=0.014403 timed_endpoints=19662
   SIGNOFF FAIL pcr_bank (not signed off): 26 passed; failed: record; not applicable: lock, frozen,
            antenna, rebuilt, levels, goals, faults

Every check of the design passed in the run of ``make signoff``; the record
check failed only because the subsystem testbench's new figure was not yet in
``runs/signoff.csv``. The run made again with ``--record`` is given in
section 4. The survivors are those of run ``pcr_bank_route_tenth``: the idle
table-SRAM reads and the slot-take mutant, each settled by ``make
formal-proofs`` (verification plan, section 5).

=====================================  ===========================  ============================
Figure                                 ``pcr_bank_route_tenth``     ``pcr_bank_route_fourteenth``
=====================================  ===========================  ============================
Setup, SS (ps)                         +14.3                        +0.7
Hold, FF (ps)                          +13.7                        +14.4
Cells at synthesis                     11,255                       11,289
Cell area (um2)                        3,048                        3,099
Power (mW)                             41.2                         41.3
Mutants caught, all / control draw     28 of 30 / 18 of 20          28 of 30 / 19 of 20
=====================================  ===========================  ============================

4 Recorded run
==============

The sign-off run was made again on the same database with ``signoff run
signoff/pcr_bank.toml -j 4 --record``, which wrote the bank's figures to
``runs/signoff.csv``. Every check gave the figures above.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 590 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcr_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals,
            faults, record

5 Not checked
=============

The top was not laid out against this bank's views in this record, and flat
timing and the own checks of layout were not run on it. Setup is met by
0.7 ps only. Every path through an SRAM is an estimate, since the SRAM views
are typical-only.
