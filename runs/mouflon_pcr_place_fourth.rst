=============================================================
Run mouflon_pcr_place_fourth: top with the shorter write side
=============================================================

1 Run
=====

Commit 175db11 registered the allocator's room flags, split the status
counters into fields that carry a cycle apart, and moved ``hull1`` a cycle
later on a tie. The top was taken from that RTL through detailed placement
with the committed flow, in the build folder of ``mouflon_pcr_place_second``,
whose bank the commit did not touch:

.. code-block:: text

   make -f flow/Makefile pcr_bank-views mouflon_pcr-place
   make -f flow/Makefile mouflon_pcr-fetch-paths check-floorplan-top check-floorplan-top-bad

The top took 15 minutes 13 seconds: synthesis 59 s, floorplan 9 s, power grid
2 min 50 s, scan swap 10 s, global placement 8 min 11 s and detailed
placement 2 min 54 s.

2 Timing
========

The figures at the slow corner are listed below.

=====================  ==============  ==============
Figure                 place_third     This run
                       (ad701da)       (175db11)
=====================  ==============  ==============
Global placement WNS   -204.5 ps       -169.7 ps
Global placement TNS   -292,524 ps     -220,819 ps
Detailed WNS           -131.7 ps       -113.5 ps
Detailed TNS           -237,186 ps     -186,115 ps
Detailed hold          22.0 ps         21.8 ps
Cells                  52,167          53,176
Cell area              7,513 um2       7,635 um2
=====================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0051] Resized 365 instances: 365 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -113.5 ps, TNS -186115.0 ps, hold 21.8 ps

The legs of the fetch round trip are listed below. The table result's worst
path now ends on the enable of a clock gate (``_75358_/ENA``), which has no
name of its own.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   30.5       43.2       27.1       47.0
Table result to scheduler (edge 2-3)    -104.9     -93.6      -86.9      -97.3
Ring read issue (edge 3-4)              196.8      197.0      229.0      210.1
Read beat to tile response (edge 5-6)   58.8       85.6       190.6      189.6
======================================  =========  =========  =========  =========

The worst endpoint of each unit is listed below.

==================================  =========  ========  ==========================================================
Unit                                Failing    Worst     Path
                                    endpoints  (ps)
==================================  =========  ========  ==========================================================
``u_tile_port1``                    1,038      -113.5    ``tile1_rsp_ready`` to ``entry_data[536]_reg``
``u_write_path.u_hull1``            8          -104.1    ``axi_awready`` to ``ready_reg``
``u_write_path.u_hull0``            6          -101.7    ``axi_awready`` to ``ready_reg``
``u_fetch_sched`` queues            237        -96.4     ``u_bank_nw/ret_tab_spilled`` to ``order_flat[4]_reg``
``u_write_path.u_config``           2          -92.4     ``axi_awready`` to ``u_writer_errors.held[2]_reg``
``u_tile_port0``                    1,037      -92.0     ``tile0_rsp_ready`` to ``entry_data[886]_reg``
``u_write_path.u_spill``            2          -78.5     ``axi_awready`` to ``owner_valid_reg``
``u_xbar``                          90         -70.9     ``u_bank_se/ret_wbuf_full`` to ``req_wr_row[35]_reg``
``u_fetch_sched`` credits           11         -65.6     ``u_bank_nw/ret_tab_spilled`` to ``count[2]_reg``
``u_fetch_sched`` read issue        28         -55.5     ``u_bank_nw/ret_tab_spilled`` to ``rd_row[9]_reg``
``u_write_path.u_free_report``      5          -50.0     ``hull_free_ready`` to ``free_ready[1]_reg``
``u_write_path.u_allocator``        9          -38.1     ``head[1]_reg`` to ``room[7]_reg``
``u_refill``                        64         -29.6     ``u_fetch1.burst_read[1]_reg`` to ``u_half0.entry_error[23]_reg``
==================================  =========  ========  ==========================================================

The allocator fell from -95.2 ps to -38.1 ps and the status counters from
-114.9 ps to -92.4 ps, where the rest of the counter path is ``axi_awready``
at its 355 ps budget. The write side's remaining misses all start at
``axi_awready``. The tile response queues are unchanged by this commit.

3 Checks
========

``check-floorplan-top`` passed every item, with the spine at 36.01%
utilization, and ``check-floorplan-top-bad`` rejected its bad settings.

4 Not checked
=============

The clock tree, routing, drop, hold at the fast corner and ``signoff run
--early`` were not run on this top. All figures through an SRAM or the bank
view are estimates.
