===========================================================
Run mouflon_pcr_place_third: top with the shorter read side
===========================================================

1 Run
=====

Commit ad701da shortened the table-result and read-beat paths of the fetch
scheduler and spread the free stamp over two cycles. The top was taken from
that RTL through detailed placement with the flow of
``mouflon_pcr_place_second``, on the bank views of that run, which the commit
did not touch:

.. code-block:: text

   make -f flow/Makefile BANK_VIEWS=<bank of place_second> mouflon_pcr-place \
     mouflon_pcr-fetch-paths check-floorplan-top check-floorplan-top-bad
   make -f flow/Makefile mouflon_pcr-image IMAGE_RESOLUTION=0.15

The top took 17 minutes 37 seconds: synthesis 70 s, floorplan 9 s, power grid
3 min 21 s, scan swap 11 s, global placement 9 min 31 s and detailed placement
3 min 14 s, beside another top run.

2 Timing
========

The figures at the slow corner are listed below.

=====================  ==============  ==============
Figure                 place_second    This run
                       (31d60da)       (ad701da)
=====================  ==============  ==============
Global placement WNS   -212.3 ps       -204.5 ps
Global placement TNS   -345,284 ps     -292,524 ps
Detailed WNS           -168.9 ps       -131.7 ps
Detailed TNS           -294,202 ps     -237,186 ps
Detailed hold          21.8 ps         22.0 ps
Cells                  53,937          52,167
Cell area              7,690 um2       7,513 um2
=====================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0051] Resized 205 instances: 205 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -131.7 ps, TNS -237186.1 ps, hold 22.0 ps

The legs of the fetch round trip are listed below.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   66.7       56.1       62.9       21.6
Table result to scheduler (edge 2-3)    -114.7     -119.9     -92.2      -98.5
Ring read issue (edge 3-4)              185.5      163.2      200.6      226.2
Read beat to tile response (edge 5-6)   110.5      124.2      244.1      242.1
======================================  =========  =========  =========  =========

The read beat now meets with 110 ps or more in every bank, where the north
pair missed by up to 75 ps. The table result still misses by 92 to 120 ps.
Its worst path leaves ``u_bank_ne/ret_tab_spilled`` at 184.8 ps and passes
14 cells of the top (AO222 bank select, AO21, OR5, OA33, OR4 and an AND3, OR2,
NAND2 and OA21 tail) into ``u_fetch_sched.g_reader[1].u_queue.head_line[0]_reg``:
756 ps in the top, where the budget gives it 489 ps.

The worst endpoint of each unit is listed below. The worst clock-gate enable
missed by 107.6 ps, from ``u_bank_ne/ret_tab_spilled``.

==================================  =========  ========  ==========================================================
Unit                                Failing    Worst     Path
                                    endpoints  (ps)
==================================  =========  ========  ==========================================================
``u_tile_port1``                    1,038      -131.7    ``tile1_rsp_ready`` to ``entry_data[14]_reg``
``u_tile_port0``                    1,041      -120.6    ``tile0_rsp_ready`` to ``entry_data[145]_reg``
``u_fetch_sched`` queues            263        -119.9    ``u_bank_ne/ret_tab_spilled`` to ``head_line[0]_reg``
``u_fetch_sched`` credits           20         -116.7    ``u_bank_ne/ret_tab_error`` to ``count[2]_reg``
``u_write_path.u_config``           4          -114.9    ``axi_awready`` to ``u_writer_errors.held[2]_reg``
``u_write_path.u_hull1``            69         -111.0    ``hull1_valid`` to ``ready_reg``
``u_write_path.u_hull0``            11         -106.2    ``axi_awready`` to ``active_reg``
``u_write_path.u_allocator``        22         -95.2     ``u_hull0.fresh_beats[1]_reg`` to ``tail[5]_reg``
``u_xbar``                          203        -66.4     ``u_bank_se/ret_wbuf_full`` to ``req_wr_data[911]_reg``
``u_write_path.u_free_report``      6          -65.2     ``hull_free_ready`` to ``free_ready[0]_reg``
``u_write_path.u_spill``            10         -59.0     ``u_hull0.fresh_beats[1]_reg`` to ``list_valid[3]_reg``
``u_refill``                        29         -5.9      ``u_fetch1.burst_read[1]_reg`` to ``u_stream1.beat_error_reg``
==================================  =========  ========  ==========================================================

The tile response queues are now the worst. ``tile1_rsp_ready`` arrives at
its 445 ps budget, takes 61 ps to reach its first cell and selects the shift
of about 1,000 flops through 12 cells, 455 ps from the port to the flop. The write side is the next group, each
from an input port (``hull1_valid``, ``axi_awready``, ``hull_free_ready``)
or a hull port register into the allocator.

3 Checks
========

``check-floorplan-top`` passed every item, with the spine at 35.43%
utilization, and ``check-floorplan-top-bad`` rejected its bad settings.
``signoff run --early`` on this placed top, with a configuration outside the
repository that points at this build, took 4 minutes 17 seconds:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 10 s
           note: only taps were judged, by the rows and by the 48417 of 48417 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 252 s
   PASS  sdc          21 of 21 items passed, 256 s
   SIGNOFF PARTIAL mouflon_pcr (not signed off): 5 passed; ...

4 Not checked
=============

The clock tree, routing, drop and hold at the fast corner were not run on this
top. The write-side changes to the allocator, hull ports and status counters
came in a later commit and are not in this run. All figures through an SRAM
or the bank view are estimates.
