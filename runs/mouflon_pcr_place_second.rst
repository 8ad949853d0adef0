============================================================
Run mouflon_pcr_place_second: top placed from the repository
============================================================

1 Run
=====

Both levels were taken from the RTL of commit 31d60da through detailed
placement with the committed flow alone, in one build folder on 4 threads:

.. code-block:: text

   make -f flow/Makefile ci-flow pcr_bank-views mouflon_pcr-place
   make -f flow/Makefile mouflon_pcr-fetch-paths check-floorplan-top check-floorplan-top-bad
   make -f flow/Makefile mouflon_pcr-image IMAGE_RESOLUTION=0.15

No input came from outside the repository. The four run-time stand-ins of
``mouflon_pcr_place_first`` are now in the flow: the bank's M6 tracks and its
timing view (``pcr_bank_place_second``), the case analysis on the banks'
``scan_out`` pins in the top SDC, and the synthesis of
``mouflon_pcr_synth_depth``. The stage times of the top are listed below, with
other jobs sharing the machine.

==================  ========
Stage               Time
==================  ========
Bank, all stages    3 min 45 s
Synthesis           1 min 12 s
Floorplan           12 s
Power grid          2 min 35 s
Scan swap           9 s
Global placement    9 min 40 s
Detailed placement  4 min 18 s
All                 21 min 52 s
==================  ========

2 Floorplan and constraints
===========================

The bank kept its outline (112.320 x 146.340 um), so the top's outline, spine
and channel are those of the first run. The floorplan placed all four banks on
the first attempt, and the floorplan check found every bank pin on track.

Global placement found ``check_setup`` clean with the committed SDC. The
banks' scan outputs are tied low in the bank until the chains are stitched,
and the case analysis that holds them at that value carries its reason in the
SDC. ``signoff run --early`` on the synthesized top, with a configuration
outside the repository that points at this build's bank views, gave SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passing:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 128 s
   PASS  constrained  19 of 19 items passed, 128 s
           note: 16 scan pins have no driver yet, which only an early run allows: scan_out[0], ...
   PASS  sdc          21 of 21 items passed, 130 s

3 Timing
========

The figures at the slow corner are listed below. The first run read a bank
view edited by hand and an SDC line given on the command line.

=====================  ==============  ==============
Figure                 place_first     This run
=====================  ==============  ==============
Global placement WNS   -479.9 ps       -212.3 ps
Global placement TNS   -503,624 ps     -345,284 ps
Detailed WNS           -436.4 ps       -168.9 ps
Detailed TNS           -493,766 ps     -294,202 ps
Detailed hold          21.8 ps         21.8 ps
Cells                  54,127          53,937
Cell area              7,645 um2       7,690 um2
=====================  ==============  ==============

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -168.9 ps, TNS -294202.1 ps, hold 21.8 ps

The legs of the fetch round trip (``make mouflon_pcr-fetch-paths``) are listed
below, as the worst slack through each bank's pins.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   35.1       33.7       72.5       50.9
Table result to scheduler (edge 2-3)    -133.1     -135.4     -114.9     -120.6
Ring read issue (edge 3-4)              190.6      198.0      221.8      227.4
Read beat to tile response (edge 5-6)   -67.3      -75.3      31.7       35.1
======================================  =========  =========  =========  =========

The worst endpoint of each unit is listed below. Clock-gate enables are left
out, and the worst of them missed by 118.5 ps.

==================================  =========  ========  ==========================================================
Unit                                Failing    Worst     Path
                                    endpoints  (ps)
==================================  =========  ========  ==========================================================
``u_tile_port1``                    1,038      -168.9    ``tile1_rsp_ready`` to ``entry_data[222]_reg``
``u_fetch_sched`` queues            371        -158.0    reader 1 ``retire_ptr[1]_reg`` to reader 0 ``free_stamp[59]_reg``
``u_write_path.u_hull1``            80         -153.1    ``hull1_valid`` to ``ready_reg``
``u_tile_port0``                    1,041      -147.1    ``tile0_rsp_ready`` to ``entry_data[143]_reg``
``u_write_path.u_hull0``            16         -134.3    ``axi_awready`` to ``ready_reg``
``u_write_path.u_config``           100        -133.0    ``axi_awready`` to ``u_writer_errors.held[3]_reg``
``u_write_path.u_allocator``        99         -129.1    ``u_hull0.fresh_beats[1]_reg`` to ``taken_last[1]_reg``
``u_write_path.u_spill``            67         -96.9     ``axi_awready`` to ``owner_valid_reg``
``u_xbar``                          126        -72.8     ``u_bank_se/ret_wbuf_full`` to ``req_wr_data[974]_reg``
``u_refill``                        66         -59.0     ``u_fetch1.burst_read[1]_reg`` to ``u_half0.entry_error[19]_reg``
==================================  =========  ========  ==========================================================

The worst path now starts at an input port. ``tile1_rsp_ready`` arrives at its
445 ps budget and steers the shift of the tile response queue, about 1,000
flops, through 14 cells and a buffer tree (63 ps at the port, then 481 ps to
the flop), so it needs a registered ready or a shallower select in the tile
port. ``axi_awready`` (355 ps budget) reaches the hull ports, the spill engine and
the status counters in the same way. The counters' own carry is no longer
among the worst paths.

4 Checks
========

``check-floorplan-top`` passed every item on the placed database, with the
spine at 36.27% utilization, and ``check-floorplan-top-bad`` rejected its bad
settings on five items. ``ci-flow`` passed on the bank.

5 Not checked
=============

The clock tree, routing, drop, hold at the fast corner and ``signoff run
--early`` on the placed top were not run. All figures through an SRAM or the
bank view are estimates.
