==========================================================================================
Run mouflon_pcr_route_nineteenth: the top with the spilled-fetch repair, by make signoff
==========================================================================================

1 Run
=====

The top's RTL differs from run ``mouflon_pcr_route_seventeenth`` in the
reader's fetch queue (commit f1fd2ea). A spilled fetch whose table result
arrives in the cycle after an earlier fetch of the same reader was passed
straight to the refill unit is now passed on in that cycle too, since the
earlier fetch leaves the arrival register at that edge for certain. Before
the repair it was passed a cycle later, and its AXI4 read came one cycle
late, so a reader lost a beat cycle between a one-beat spilled record and
the next spilled record. The four switch cases of ``test=refill`` that the
testbench gained in commit b257df4 fail on the earlier RTL with one cycle
lost each and pass on this one.

The layout stages were built by ``make -j3 pcr_bank-handoff
mouflon_pcr-handoff`` in a clean clone of commit f1fd2ea, from 00:14 to
05:52, in a build folder that held the bank of run
``pcr_bank_route_sixteenth``. The bank's stage stamps matched, so its
layout stages were not run again; its views and the fix stage's input
parasitics, whose rules follow file dates, were written again. The top
was built from synthesis at its pinned 12 threads. The clone was then
brought to commit 4a4e0f4 (``git pull``, no local change), whose flow
scripts, constraints and RTL equal those of commit f1fd2ea, and ``make
signoff THREADS=14`` ran there from 05:53 to 07:11 for the sign-off runs: it
found both levels' layouts up to date, signed off the bank and the top,
ran the parasitics runs of both levels and the own checks.
``mouflon_pcr_route_nineteenth.png`` beside this record is the final top.

2 Stages
========

Figures at the slow corner from each stage's own report, against run
``mouflon_pcr_route_seventeenth``.

========================  ========================  ========================
Stage                     Seventeenth WNS/TNS/hold  Nineteenth WNS/TNS/hold
========================  ========================  ========================
Detailed placement        -19.8 / -42.5 / 21.9      -17.4 / -37.3 / 21.9
Clock tree, repair        6.2 / 0.0 / -19.3         -12.1 / -70.4 / -26.6
Global route, repair      4.0 / 0.0 / 4.2           -5.3 / -6.2 / 4.6
ECO, extracted, before    -22.1 / -87.1 / -2.2      -38.9 / -119.6 / 3.7
Fix, extracted, in        7.4 / 0.0 / 14.0          -24.2 / -24.2 / 8.9
Final, extracted          11.3 / 0.0 / 12.9         6.9 / 0.0 / 15.5
========================  ========================  ========================

Global route ended with no overflow (31.06% of the resources used).
Detailed routing took 76 minutes and ended with no violation. The ECO
stage put 842 repeaters on 626 bank inputs, 609 and 7 hold buffers and 4
delay stages at the clock root, delayed 31 port registers on 11 clock nets
and 21 clock gates on 15 leaf nets, upsized 22 clock cells, and changed
7,165 nets; on its estimated wires the port registers then lay from 26.2 ps
ahead of their mean to 23.6 ps after it. The fix stage met the one
partition input below zero (``u_bank_se/req_wr_row[0]``, -34.2 ps with its
37 ps of setup uncertainty) and repaired setup to its 10 ps margin by sizing,
gave three hold endpoints below 12 ps a buffer each, found no input above
its slew target, and routed every signal net again (79 minutes of detailed routing, no violation left).

3 Sign-off
==========

``make signoff`` signed off the bank first (``signoff run
signoff/pcr_bank.toml -j 15``, 9 minutes) and then the top (``signoff run
signoff/mouflon_pcr.toml -j 15``, 69 minutes, its record check against the
figures of run ``mouflon_pcr_route_seventeenth`` in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=11289 power_mw=41.308 setup_slack_ns=0.000667 hold_slack_ns=0.014403

   PASS  slack        42 of 42 items passed, 935 s
         setup/func/SS: 0.006942 ns, u_refill.arrived_reg/QN to u_refill.u_fetch1.last_flag_reg/D
         hold/func/FF: 0.015417 ns, hull0_data[18] to u_write_path.u_hull0.entry1[18]_reg/D
   PASS  electrical   13 of 13 items passed, 924 s
         slew/func/SS: 0 pins over; worst bankpin_82532886/A 0.2956 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 3394 s
         port_skew/func/SS/clk: 0.040999 ns (at most 0.04444), u_write_path.u_hull0.entry0[203]_reg/CLK
              at 0.5524, mean 0.5114; 0 of 2603 port registers over
         slew/func/TT: 55.113 ps (at most 60)
   PASS  ir           2 of 2 items passed, 1724 s
         drop/VDD 1.883 % (at most 2), drop/VSS 1.9437 % (at most 2)
   PASS  faults       1 of 1 items passed, 104 s
   PASS  record       24 of 24 items passed, 0 s
   figures: synth_cells=49045 cell_area_um2=11032 wire_length_um=7.913e+05 power_mw=199.12
            setup_slack_ns=0.006942 hold_slack_ns=0.015417 timed_endpoints=61602
   SIGNOFF PASS mouflon_pcr: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock rows read N/A in the clone, which has no locked limits beside it.
Coverage is 1,308 of 1,308 lines and 724 of 724 branches of the top, the
top's draw catches 30 of 30 and 20 of 20 mutants, the planted fault of the
hull port's lost ``held_read`` reset is caught, and the gate-level runs pass
24 of 24. The bank's draw catches 28 of 30 and 19 of 20, with the three
survivors of the earlier runs.

The port registers' skew at the slow corner is 41.0 ps against the 44.4 ps
allowed, at ``u_write_path.u_hull0.entry0[203]_reg``. A clean-checkout
``make signoff`` of commit 52fa849 had missed it with 44.6 ps at
``u_write_path.u_hull0.entry1[119]_reg``. That top was laid out at 4
threads; this one was laid out at the 12 threads that the flow pins for the
top, by the same ECO and fix stages, so the margin of 3.4 ps is a figure of
this layout, not a bound for another build.

4 Own checks
============

``make signoff`` went on with the parasitics runs of both levels
(``make check-views``) and the own checks. By 07:43 these had ended:

.. code-block:: text

   SCAN PASS (4 chains, 4305 registers, longest 1077)
   SCAN PASS (20 chains, 30925 registers, longest 4543)
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   flat func SS: setup WNS -18.6 ps, TNS -240.3 ps, 22 failing; hold WNS 22.0 ps; external registers
        at 595.0 ps: setup -18.6 ps; bank budgets: 0 pin edges overrun, late margin 13.5 ps
   flat func FF: hold WNS 10.0 ps; external registers at 340.3 ps: hold 10.0 ps;
        206 pin edges before the early budgets

Flat timing in shift mode and the clock, cell and IR checks had not ended,
and the record was committed before they did. The rows of
``signoff/pending`` keep the figures of run ``mouflon_pcr_route_seventeenth``.

5 Not checked
=============

The own checks of this layout, as above. The fetch queue's fast issue of an
on-chip result behind an arrival passed to the refill in the same cycle
has no check of its own: the bank beat waits behind the spilled beats
either way, so no lost cycle can show it, and whether the bench reaches
that case was not measured.
