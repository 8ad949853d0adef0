==========================================================================
Run pcr_bank_route_sixteenth: the bank rebuilt at its pinned thread count
==========================================================================

1 Run
=====

Commit 0d5cf4b pins each level's layout stages to a thread count of its own,
4 for the bank, and writes that count into every stage's input stamp. The
bank was built from an empty build folder, in a clone of that commit, by
``make -f flow/Makefile -j2 mouflon_pcr-handoff`` (which builds the bank
first) and ``make -f flow/Makefile pcr_bank-handoff`` for its remaining
views, from 17:47 to 20:56, with the top's synthesis beside it. The bank's
RTL, flow scripts and constraints are those of run
``pcr_bank_route_fourteenth``, which was also built at 4 threads. The clone
was then brought to commit 25c65f8, which changes the testbench and the
top's sign-off configuration but no stage input, and the bank was signed off
there by ``signoff run signoff/pcr_bank.toml -j 3``.
``pcr_bank_route_sixteenth.png`` beside this record is the final bank.

2 Stages
========

Each stage's own report at the slow corner gives the figures of run
``pcr_bank_route_fourteenth``. The ECO stage's database, read by the fix
stage on its extracted wires, has setup -14.8 ps, TNS -25.7 ps and hold
+15.3 ps, and the fix stage's report is the same line for line:

.. code-block:: text

   worst setup after the repair to 10.0 ps: u_ring.u_pair0_low.u_macro/wd_in[117] 1.3 ps
   worst setup after the repair to 10.0 ps: u_ring.u_pair0_high.u_macro/addr_in[5] 5.7 ps
   after, slow corner: 0 endpoints below the target
   after, fast corner: 0 endpoints below the target

The final stage reports setup +1.3 ps and hold +15.1 ps, as in that run.
The databases of the two runs were not compared byte for byte, since those
of run ``pcr_bank_route_fourteenth`` were not kept.

3 Sign-off
==========

.. code-block:: text

   PASS  clocks       10 of 10 items passed
         port_skew/func/SS/clk 0.027 ns (at most 0.04444); slew/func/TT 52.781 ps (at most 60)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.000667 ns, req_rd_row[0] to u_ring.u_pair0_high.u_macro/addr_in[4]
         hold/func/FF 0.014403 ns, req_wr_data[119] to u_ring.u_pair0_low.u_macro/wd_in[119]
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
         note: survivor 6 (all): rtl/bank/pcr_bank_ring.v:65: u_ring.buffer_valid[0] stuck at 1
         note: survivor 107 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck at 1
   PASS  record       23 of 23 items passed
   figures: synth_cells=11289 cell_area_um2=3098.7 wire_length_um=1.7061e+05 power_mw=41.308
            setup_slack_ns=0.000667 hold_slack_ns=0.014403 timed_endpoints=19662
   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``lock`` is not applicable because the clone has no locked folder beside it.
Every figure of the sign-off line equals that of runs
``pcr_bank_route_fourteenth`` and ``mouflon_pcr_route_seventeenth`` (setup
+0.7 ps, hold +14.4 ps, 11,289 synthesized cells, 41.3 mW, 170,608 um of
wire), and the record check finds all 23 figures within its bounds of
``runs/signoff.csv``. The mutant draw leaves the same three survivors. The own
checks were not run on this build.
