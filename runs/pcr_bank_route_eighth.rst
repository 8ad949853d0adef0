==========================================================================
Run pcr_bank_route_eighth: port budgets from flat timing, derated views
==========================================================================

1 Run
=====

The bank was built from its floorplan to its hand-off views with
``make -j2 handoff THREADS=8`` in a clone of commit 0db285e, with the build
folder of ``mouflon_pcr_route_ninth`` copied in: the bank's synthesis was
not run again, since its inputs' checksum matched, and every stage from the
floorplan on ran again, since the bank's constraints changed. The sign-off run
was ``signoff run signoff/pcr_bank.toml -j 4 --record``.
``pcr_bank_route_eighth.png`` beside this record is the final bank. The top
run ``mouflon_pcr_route_tenth`` is laid out against this bank's views.

2 Changes and their reasons
===========================

The late edges of the bank's port budgets come from flat timing of run
``mouflon_pcr_route_ninth`` (budgets document, section 5): the derived budgets
of 533 ps (``req_tab_*``), 355 ps (ring requests, take, reset) and 489 ps
(``ret_*``) were overrun by up to 78.6, 93.3 and 70.6 ps although flat timing
passed. The new budgets lie group by group between the latest flat arrival
and the latest arrival that the bank of run ``pcr_bank_route_seventh`` met.

Each timing view raises its input pins' setup and hold constraints by what the
derates take from each pin's worst path inside the bank, because
``write_timing_model`` leaves the derates out (budgets document, section 4).
The raises at SS reach 34.5 ps of setup and 15.1 ps of hold
(``req_wr_row[0]``); at FF 24.5 and 10.9 ps. They are written beside the
views as ``pcr_bank_SS.derate``, ``pcr_bank_TT.derate`` and
``pcr_bank_FF.derate``.

3 Stages
========

Figures are at the slow corner, from each stage's own report.

========================  ========  ========  =========
Stage                     WNS (ps)  TNS (ps)  Hold (ps)
========================  ========  ========  =========
Clock tree, built         -23.4     -498.9    -24.7
Clock tree, repair        14.1      0.0       12.3
Global route, before      -6.8      -80.2     -12.4
Global route, repair      5.9       0.0       12.4
ECO, extracted, before    -3.9      -6.3      7.1
Final, extracted          14.3      0.0       13.7
========================  ========  ========  =========

The hold repair inserted 5,164 buffers at the tree, 403 at global route and
352 in the ECO stage, whose repair changed 703 nets (every signal net routed
again). Detailed routing ended with no violation and no antenna violation.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 391 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 687 s
   figures: synth_cells=11255 die_area_um2=16437 core_area_um2=15883 cell_area_um2=3048
            wire_length_um=1.6901e+05 power_mw=41.204 period_ns=0.8888 setup_slack_ns=0.014274
            hold_slack_ns=0.01368 timed_endpoints=19636 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS pcr_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup has 14.3 ps to spare at the slow corner (1.5 ps in
``pcr_bank_route_seventh``), hold 13.7 ps. The static drop is 0.74% (limit
1%), the clock slew peaks at 50.8 ps (limit 60 ps), the port skew is 23.1 ps
and the clock skew of the bank's registers 45.6 ps. Coverage is 100% of lines
and 98.5% of branches (``rtl/bank/pcr_bank_ring.v:321`` not taken). The
bank's mutant draws catch 93.3% and 90.0% (28 of 30 and 18 of 20; 29 of 30
in ``pcr_bank_route_seventh``). The four survivors are the four that the
verification plan lists with the reason that no port of the subsystem sees
them (section 5, reasoned from the RTL, not proved):

.. code-block:: text

   survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
   survivor 7 (all): rtl/bank/pcr_bank_ring.v:65: u_ring.buffer_valid[0] stuck at 1 in
     'buffer_valid[0] & buffer_valid[1]', in the logic of u_ring.slot_take
   survivor 106 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck at 1 in
     'req_tab_valid & ~req_tab_index[0]', in the logic of u_table.select_0
   survivor 108 (control): rtl/bank/pcr_bank_table.v:212: u_table.ret_tab_create stuck at 1

The lock row reads N/A in the clone, which has no locked limits beside it;
the repository's own copy of the limits is the one the run read.

5 Own checks
============

The clock check of the bank alone (``make check-clock CLOCK_SESSIONS="bank:SS
bank:FF"``) read:

.. code-block:: text

   clock bank SS: insertion from clk 329.6 ps (limit 350) at u_ring.u_pair0_high.u_macro/clk: PASS
   clock bank SS: skew 45.6 ps (limit 100) over 4292 registers, 261.5 to 307.0 ps: PASS
   clock bank SS: SRAM clock pins 264.4 to 329.6 ps
   clock bank FF: insertion from clk 179.8 ps (limit 350) at u_ring.u_pair0_high.u_macro/clk: reported

The latest clock pin is again an SRAM's (``pcr_bank_route_seventh``: a
register's, 306.9 ps, with the SRAMs at 284.3 to 300.6 ps). The four
instances in the top are measured by the top's run record.

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The views' constraints are scalars written at an ideal input
slew, so the slew that the top brings to a pin is not in them.
