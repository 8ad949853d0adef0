===========================================================
Run mouflon_pcr_place_sixth: both levels placed at 4fe528f
===========================================================

1 Run
=====

Commit 4fe528f takes ``axi_awready`` and ``axi_wready`` off the hull ports, forms
the allocator's room flags for both outcomes of the head's pass, and registers
the refill's last-beat flag. Both levels were built from that commit in one
build folder, from synthesis of the bank to detailed placement of the top, on
6 threads:

.. code-block:: text

   make -f flow/Makefile THREADS=6 ci-flow pcr_bank-views mouflon_pcr-place \
     mouflon_pcr-fetch-paths check-floorplan-top check-floorplan-top-bad
   make -f flow/Makefile mouflon_pcr-image pcr_bank-image IMAGE_RESOLUTION=0.15

The bank's RTL is unchanged since ``pcr_bank_place_second``, and its figures
repeat that run. Both floorplan checks passed and both bad-settings cases were
rejected. ``mouflon_pcr_placed.png`` and ``pcr_bank_placed.png`` beside this
record are this run's placed databases.

2 Timing
========

The figures at the slow corner are listed below.

=====================  ===============  ===============
Figure                 place_fifth      This run
                       (750415b)        (4fe528f)
=====================  ===============  ===============
Top synthesis cells    about 43,300     44,391
Global placement WNS   -162.1 ps        -55.5 ps
Global placement TNS   -13,014 ps       -1,480 ps
Detailed WNS           -76.0 ps         +2.2 ps
Detailed TNS           -2,363 ps        0.0 ps
Detailed hold          22.0 ps          21.4 ps
Cells after repair     50,929           47,697
Cell area              7,526 um2        7,641 um2
Spine utilization      n/a              31.0%
=====================  ===============  ===============

.. code-block:: text

   [INFO RSZ-0094] Found 137 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 137 out of 137 (100.00%) violating endpoints...
   timing 6_dpl: WNS 2.2 ps, TNS 0.0 ps, hold 21.4 ps

Every leg of the fetch round trip meets in every bank. The worst slack of each
leg is listed below.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   38.7       70.2       49.3       69.9
Table result to scheduler (edge 2-3)    71.8       88.2       85.5       86.2
Ring read issue (edge 3-4)              131.5      168.5      182.2      215.2
Read beat to tile response (edge 5-6)   13.2       68.6       147.5      166.5
======================================  =========  =========  =========  =========

The read beat from the north-west bank to the tile response registers is the
tightest leg, at 13.2 ps, because it crosses the whole spine.

3 Not checked
=============

The clocks are ideal, so the figures leave out the tree's insertion delay and
skew. Only the slow corner was timed, and hold at the fast corner was not
checked. Figures through an SRAM or the bank's timing view are estimates. The
bank's view is one corner with ideal clocks. No routing, IR drop or sign-off
run was made on this database.
