==========================================================================
Run pcr_bank_route_ninth: release build from an empty build folder
==========================================================================

1 Run
=====

The bank was built from its RTL to its hand-off views by ``make -j2 signoff
THREADS=8 CHECK_THREADS=4`` in a fresh clone of commit cffb4b8, with an empty
build folder. The flow's inputs (RTL, constraints, scripts) are the same at
the head of main, commit 8915597, whose changes since cffb4b8 touch only the
testbenches, the proofs, the sign-off configuration and the documents. The
sign-off run that counts was made again at commit 8915597 on the same
database, with ``signoff run signoff/pcr_bank.toml -j 4 --record``, so that
it runs the new testbench steps and the bank's own testbench. The top run
``mouflon_pcr_route_eleventh`` is laid out against this bank's views.
``pcr_bank_route_ninth.png`` beside this record is the final bank.

2 Result
========

Every stage ran again, synthesis included, and the result equals run
``pcr_bank_route_eighth``: each stage's timing, clock, scan, DRC and antenna
report, the synthesized and final netlists, the DEF, the LEF and the three
Liberty views are the same byte for byte, and the SPEF differs only in its
date line. KLayout's ``LayoutDiff`` finds the two GDS files identical, and
the layout picture differs in no pixel. The flow therefore rebuilds the bank
exactly from committed files at 8 threads.

3 Sign-off
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 284 s
   PASS  bench        15 of 15 items passed, 412 s
   PASS  coverage     3 of 3 items passed, 438 s
         note: lines: 100.0% by the design's own bench alone, which is what binds at a release
         note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 655 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 106 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck
               at 1 in 'req_tab_valid & ~req_tab_index[0]', in the logic of u_table.select_0
   figures: synth_cells=11255 die_area_um2=16437 core_area_um2=15883 cell_area_um2=3048
            wire_length_um=1.6901e+05 power_mw=41.204 period_ns=0.8888 setup_slack_ns=0.014274
            hold_slack_ns=0.01368 timed_endpoints=19636 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS pcr_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The layout figures are those of ``pcr_bank_route_eighth``: setup +14.3 ps,
hold +13.7 ps, drop 0.73% (VDD) and 0.74% (VSS), clock-pin slew 50.8 ps, port
skew 23.1 ps. The function checks changed with the testbenches, as listed
below.

=====================================  ==========================  ===========================
Check                                  ``pcr_bank_route_eighth``   ``pcr_bank_route_ninth``
=====================================  ==========================  ===========================
Branches reached                       98.5% (66 of 67)            100% (67 of 67)
Mutants caught, all draw               28 of 30                    29 of 30, 1 proved equal
Mutants caught, control draw           18 of 20                    19 of 20
Survivors                              4                           2
=====================================  ==========================  ===========================

The branch reached now is the buffer-hit side of the return multiplexer, by
the reads of buffered lines in ``test=write_buffer``. The command proved the
slot-take mutant equivalent in this run, as ``make formal-proofs`` does.
``ret_tab_create`` stuck at 1 is caught by the bank's testbench only, so the
control draw reads 90% by the subsystem's testbench alone, the figure that
binds at a release. The two survivors are the idle table-SRAM reads of the
verification plan, section 5. The record check is not applicable because
``--record`` wrote the figures to ``runs/signoff.csv``, whose rows did not
change. The lock row reads N/A in the clone, which has no locked limits
beside it.

The first sign-off run in the same build, by ``make signoff`` at commit
cffb4b8 without the new testbench steps, also ended SIGNOFF PASS (27 checks,
record included).

4 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The views' constraints are scalars written at an ideal input
slew, so the slew that the top brings to a pin is not in them.
