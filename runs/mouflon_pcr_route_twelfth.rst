===========================================================================
Run mouflon_pcr_route_twelfth: top without cell mirroring (failed)
===========================================================================

1 Run
=====

The top's mirroring optimization after the clock tree's repair had flipped
three cells differently in runs ``mouflon_pcr_route_tenth`` and
``mouflon_pcr_route_eleventh``, so two builds of one commit did not give one
layout. Commit eb28fec therefore took ``optimize_mirroring`` out of the top's
flow (detailed placement and the clock tree stage) and kept it in the bank's,
which repeats with it. Both levels were built by ``make -j2 signoff THREADS=8
CHECK_THREADS=4`` in a fresh clone of that commit with an empty build folder,
from 08:45. The bank is run ``pcr_bank_route_tenth`` (its own record). A second
build of the top, from the floorplan through global route, was made at the
same time in another clone of the same commit, whose build folder held a copy
of the release build of run ``mouflon_pcr_route_eleventh``.
``mouflon_pcr_route_twelfth.png`` beside this record is the top after
detailed routing, the last stage that finished.

2 Repeatability
===============

The two builds of the top agree through global route. The synthesized
netlist, the floorplan, grid, scan and placed databases, the tree before its
repair and each stage's timing, path and clock reports are the same byte for
byte. After the tree's repair and after global route, the DEF, the netlist,
the global routing guides of every net, every instance's place and
orientation, every net's pins in order and the object numbers are the same.
The two database files still differ in 54 bytes (clock tree stage) and 264
bytes (global route), in data that none of those dumps shows. Detailed routing
was not repeated, because two detailed routes of the top do not fit in the
machine's memory together.

3 Stages
========

Figures are at the slow corner, from each stage's own report, against run
``mouflon_pcr_route_eleventh``.

========================  ========================  ========================
Stage                     Eleventh WNS/TNS/hold     Twelfth WNS/TNS/hold
========================  ========================  ========================
Clock tree, repair        5.7 / 0.0 / 4.5           6.4 / 0.0 / 5.7
Global route, repair      6.7 / 0.0 / 5.0           14.9 / 0.0 / 16.3
ECO, extracted, before    -34.2 / -155.0 / 2.1      -50.1 / -652.4 / 10.8
========================  ========================  ========================

Detailed routing ended with no violation in 48.7 minutes (peak 27.5 GB,
760,280 um of wire). The ECO stage repaired slew and then setup, which ended
at -31.1 ps over 112 endpoints, and stopped in its hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1795 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -15.047 | -649.830 | u_write_path.u_hull0.fresh_patch[0]_reg/D
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_73234_/Y'.

``_73234_`` is an INVx1 whose output drives the bank pin
``u_bank_nw/req_wr_data[19]`` and nothing else. Commit 17c98fa held the 1,296
nets that load bank pins only dont_touch while hold repair ran, and the stage
was run again on the same routed database. It stopped at the same driver, so
the hold repair does not read that mark there. In the final netlist of run
``mouflon_pcr_route_eleventh`` one hold buffer in all drives a net into a bank
pin, so the stop comes from where the new layout's hold misses lie, not from
the flow's settings.

4 Outcome
=========

Commit 2a8a985 took both changes back, so that the committed flow is again
the one that built runs ``mouflon_pcr_route_tenth`` and
``mouflon_pcr_route_eleventh``. The ECO stage was then run on this run's
routed database as a trial, with each bank pin below the hold margin, on a
net that loads bank pins only, given a buffer of its own ahead of hold
repair. Hold repair then finished, and that trial is run
``mouflon_pcr_route_thirteenth`` (its own record).
