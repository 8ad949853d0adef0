=============================================================
Run mouflon_pcr_place_fifth: top with the circular tile queue
=============================================================

1 Run
=====

Commit 750415b issues queued reads before arriving ones at a bank, so that a
late table result reaches only the ring read registers, and makes the tile
response queue circular, so that ``rsp_ready`` drives only the head enable and
the pointers. The top was taken from that RTL through detailed placement with
the committed flow, on the bank views of ``pcr_bank_place_second``, which the
commit did not touch:

.. code-block:: text

   make -f flow/Makefile BANK_VIEWS=<bank of place_second> mouflon_pcr-place \
     mouflon_pcr-fetch-paths check-floorplan-top check-floorplan-top-bad
   make -f flow/Makefile mouflon_pcr-image IMAGE_RESOLUTION=0.15

The top took 13 minutes 2 seconds: synthesis 48 s, floorplan 7 s, power grid
2 min 17 s, scan swap 10 s, global placement 8 min 7 s and detailed placement
1 min 33 s. ``mouflon_pcr_placed.png`` beside this record is this run's placed
top.

2 Timing
========

The figures at the slow corner are listed below.

=====================  ==============  ==============
Figure                 place_fourth    This run
                       (175db11)       (750415b)
=====================  ==============  ==============
Global placement WNS   -169.7 ps       -162.1 ps
Global placement TNS   -220,819 ps     -13,014 ps
Detailed WNS           -113.5 ps       -76.0 ps
Detailed TNS           -186,115 ps     -2,363 ps
Detailed hold          21.8 ps         22.0 ps
Failing endpoints      2,568           361
Cells                  53,176          50,929
Cell area              7,635 um2       7,526 um2
=====================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0094] Found 361 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -76.0 ps, TNS -2363.1 ps, hold 22.0 ps

Every leg of the fetch round trip now meets in every bank, as listed below.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   36.1       41.2       82.1       59.6
Table result to scheduler (edge 2-3)    42.0       60.9       45.4       48.6
Ring read issue (edge 3-4)              190.1      187.0      161.9      220.6
Read beat to tile response (edge 5-6)   68.3       62.2       178.5      174.5
======================================  =========  =========  =========  =========

The worst endpoint of each unit that still misses is listed below. Of the
clock-gate enables, the worst missed by 48.2 ps, from ``axi_awready``.

==================================  =========  ========  ==========================================================
Unit                                Failing    Worst     Path
                                    endpoints  (ps)
==================================  =========  ========  ==========================================================
``u_write_path.u_hull0``            6          -76.0     ``axi_awready`` to ``active_reg``
``u_write_path.u_hull1``            6          -76.0     ``axi_awready`` to ``ready_reg``
``u_write_path.u_config``           2          -45.2     ``axi_awready`` to ``u_writer_errors.held[3]_reg``
``u_write_path.u_allocator``        8          -41.6     ``head[1]_reg`` to ``room[1]_reg``
``u_refill``                        64         -37.6     ``u_fetch1.burst_read[1]_reg`` to ``u_half0.entry_error[5]_reg``
``u_fetch_sched`` queues            1          -13.9     ``head_valid_reg`` to ``head_pending_reg`` of reader 1
``u_write_path.u_spill``            2          -6.7      ``axi_awready`` to ``owner_valid_reg``
==================================  =========  ========  ==========================================================

The worst path is ``axi_awready``, which arrives at its 355 ps budget and
passes 11 cells (two buffers, then INV, OA21, OR3, OR5, AND2, NAND2, OR2, OA22
and AND3), 535 ps from the port to ``u_write_path.u_hull1.ready_reg``. Every
remaining miss of the write side starts at that port, so the RTL must take
AWREADY through a register before the hull ports' ready depends on it. The
refill halves miss by up to 37.6 ps from the burst count of ``u_fetch1`` into
the error flags of 64 entries.

3 Checks
========

``check-floorplan-top`` passed every item, with the spine at 35.50%
utilization, and ``check-floorplan-top-bad`` rejected its bad settings.
``signoff run --early`` on this placed top took 3 minutes 18 seconds and gave
SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc
passing.

4 Not checked
=============

The clock tree, routing, drop and hold at the fast corner were not run. All
figures through an SRAM or the bank view are estimates.
