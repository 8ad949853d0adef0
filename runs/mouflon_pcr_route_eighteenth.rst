============================================================================
Run mouflon_pcr_route_eighteenth: the top rebuilt at its pinned thread count
============================================================================

1 Run
=====

Commit 0d5cf4b pins each level's layout stages to a thread count of their
own, 12 for the top, and writes that count into every stage's input stamp.
Run ``mouflon_pcr_route_seventeenth`` was built at that count from the same
RTL, flow scripts and constraints. The top was built from an empty build
folder, in a clone of commit 0d5cf4b, by ``make -f flow/Makefile -j2
mouflon_pcr-handoff``, from 17:47, against the bank of run
``pcr_bank_route_sixteenth`` built in the same folder. Its synthesis ran
beside the bank's stages, and its floorplan was written at 20:47, once the bank's
views were written. Detailed routing started at 21:54; at 23:07 it was in
its third optimization iteration, with 1,363 violations left by the second
and 984 at 30% of the third, when the build was stopped with the session. The
run has no routed or final database, sign-off run or picture.

2 Stages
========

Figures at the slow corner from each stage's own report, against run
``mouflon_pcr_route_seventeenth``.

========================  ========================  ========================
Stage                     Seventeenth WNS/TNS/hold  Eighteenth WNS/TNS/hold
========================  ========================  ========================
Detailed placement        -19.8 / -42.5 / 21.9      -19.8 / -42.5 / 21.9
Clock tree, repair        6.2 / 0.0 / -19.3         6.2 / 0.0 / -19.3
Global route, repair      4.0 / 0.0 / 4.2           5.5 / 0.0 / 5.3
========================  ========================  ========================

The two builds agree through the clock tree stage's reports, and differ from
the global route stage on: its repair ends 1.5 ps better in setup and 1.1 ps
in hold, with no overflow in either (31.53% of the resources used, M3 the
fullest at 45.22%, against 31.5% and 45.5%). The databases of run
``mouflon_pcr_route_seventeenth`` were not kept, so the first difference was
not found. The bank's views that the top reads were written anew in run
``pcr_bank_route_sixteenth``, whose figures equal those of the bank of run
``mouflon_pcr_route_seventeenth``, but whose views were not compared with
that bank's.

3 What it shows
===============

At the pinned thread count a rebuild from an empty build folder does not
repeat the top's layout from global route on, so ``make signoff`` from a clean
checkout builds a top other than that of run ``mouflon_pcr_route_seventeenth``,
whose figures the README gives. Whether that top meets the port skew limit
(44.4 ps, 41.1 ps in run ``mouflon_pcr_route_seventeenth``) is not known:
this run did not reach sign-off.
