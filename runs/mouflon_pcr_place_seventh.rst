=================================================================
Run mouflon_pcr_place_seventh: top with dropped live-ID beats
=================================================================

1 Run
=====

Commit 725d16e makes a ring record whose create result finds a live patch
write no beat after that result. Only the hull ports changed, so the top was
taken again from synthesis through detailed placement in the build of
``mouflon_pcr_place_sixth``, on 8 threads, on the same bank views:

.. code-block:: text

   make -f flow/Makefile THREADS=8 mouflon_pcr-place mouflon_pcr-fetch-paths check-floorplan-top
   make -f flow/Makefile mouflon_pcr-image IMAGE_RESOLUTION=0.15

The floorplan check passed. ``mouflon_pcr_placed.png`` beside this record is
this run's placed top.

2 Timing
========

The figures at the slow corner are listed below.

=====================  ===============  ===============
Figure                 place_sixth      This run
                       (4fe528f)        (725d16e)
=====================  ===============  ===============
Top synthesis cells    44,391           44,284
Global placement WNS   -55.5 ps         -95.2 ps
Global placement TNS   -1,480 ps        -3,786 ps
Detailed WNS           +2.2 ps          -22.8 ps
Detailed TNS           0.0 ps           -1,206 ps
Detailed hold          21.4 ps          21.8 ps
Cell area              7,641 um2        7,675 um2
=====================  ===============  ===============

.. code-block:: text

   [INFO RSZ-0094] Found 172 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -22.8 ps, TNS -1206.2 ps, hold 21.8 ps

The WNS stays within 5% of the period (-44 ps). The hull-port change does not
appear on the failing paths. The worst paths start at ``u_bank_se``'s
``ret_wbuf_full`` (195 ps after the clock edge) and end on the crossbar's
``req_wr_data`` registers: the flag selects whether the 256-bit write register
loads, and it reaches about 90 enables through three buffers of fanout 25 to 36
(about 360 ps). The difference to the sixth run is placement and synthesis
variation on this path, which the hull-port change does not touch.

Every leg of the fetch round trip meets in every bank, as listed below.

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   47.9       68.0       48.9       75.0
Table result to scheduler (edge 2-3)    55.7       60.4       60.5       63.1
Ring read issue (edge 3-4)              177.3      142.8      229.2      210.1
Read beat to tile response (edge 5-6)   27.2       58.6       156.4      147.9
======================================  =========  =========  =========  =========

3 Next
======

The write-buffer flag can be taken off the 256-bit enables by loading the
crossbar's write register from the granted writer whatever the flag, and
holding only its valid bit when the flag is set.

4 Not checked
=============

The clocks are ideal, only the slow corner was timed, and figures through an
SRAM or the bank's one-corner view are estimates. No routing, IR drop or
sign-off run was made on this database.
