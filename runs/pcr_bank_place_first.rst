=========================================================
Run pcr_bank_place_first: bank through detailed placement
=========================================================

1 Run
=====

The bank was taken from synthesis through floorplan, power grid, scan swap,
global and detailed placement with ``make ci-flow`` on 4 threads, and pictured
with ``make pcr_bank-image`` (``pcr_bank_placed.png`` beside this record, made
by the flow's layout picture script). The whole run took 2 minutes 13 seconds
from an empty build folder.

2 Floorplan
===========

The first floorplan had 12 um ring channels, a 14 um strip beside the table
SRAMs and a 2 um keep-out on every side. It stopped in the floorplan script:

.. code-block:: text

   floorplan: table SRAMs at x 86.994 overlap the ring row ending at 91.96

The recomputed outline is 111 um wide, so the ring row (four SRAMs and two
channels) and the table column (SRAM, strip and keep-outs) did not fit side by
side. The channels and the strip were cut to 10 um, and the keep-out beside
each SRAM to 1 um, which is still more than the M4 pin access needs. The keep-out
above and below stays at 2 um. The ring row then ends at 88.0 um and the table
column starts at 91.0 um.

3 Timing
========

Global placement was timing driven, followed by electrical repair, and the
detailed placement stage repaired setup on the placed wires. The figures are
listed below.

=====================  ===========  ==========  ===========  ===========
Stage                  WNS (ps)     TNS (ps)    Hold (ps)    Util. (%)
=====================  ===========  ==========  ===========  ===========
Floorplan              n/a          n/a         n/a          52.7
Global placement       -69.4        -16,329.2   20.9         n/a
Detailed placement     -0.5         -0.5        20.5         55.3
=====================  ===========  ==========  ===========  ===========

The worst path at global placement ran from one flop through a select decode
(OR5, OR4) with a fanout of 57 into a multiplexer tree. Repair resized 67
cells, inserted 6 buffers, removed 10 and cloned 2, and left one path of
0.5 ps:

.. code-block:: text

   [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing 6_dpl: WNS -0.5 ps, TNS -0.5 ps, hold 20.5 ps

Only RVT cells were allowed, so no LVT or SLVT was used.

4 Checks
========

``check_setup`` was clean and no constraint missed its object. Every supply pin
was connected and both supply nets were one grid. The floorplan check passed
every item, and rejected the bad settings in ``tests/cases`` on utilization,
routing layer and pin layer. ``signoff run --early`` on the placed database,
with a configuration outside the repository holding the budgets of the
partition's budget document, gave SIGNOFF PARTIAL with lock, sdc, constrained,
exceptions and taps passing in both modes.

5 Not checked
=============

The clock tree, routing, IR drop and hold at the fast corner were not run. The
10 um channel of the west ring pair stays almost empty, because the placer pulls
its logic towards the spine edge. Its pins are reached over the SRAMs on M5 and
M6, which only routing can confirm.
