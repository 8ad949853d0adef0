=============================================================
Run pcr_bank_place_second: bank ready for the top's floorplan
=============================================================

1 Run
=====

The bank was taken from synthesis through detailed placement and its views
with ``make -f flow/Makefile ci-flow pcr_bank-views`` on 4 threads, from the
RTL of commit 31d60da. It ran twice. The first run had the track, register
name and view changes of section 2. The second run added the synthesis changes
of ``mouflon_pcr_synth_depth``. The second run took 3 minutes 45 seconds from
synthesis to the views, of which global placement took 1 minute 57 seconds.
``make -f flow/Makefile ci-flow`` from an empty build folder then took 3
minutes 18 seconds and gave the same netlist and figures.
``pcr_bank_placed.png`` beside this record is the second run's placed bank.

2 Changes
=========

The M6 tracks start 20 nm up (``m6_track_offset``), as at the top, so that the
M4 and M6 pins of all four bank orientations lie on the top's tracks. The top's
floorplan then placed every bank, where it had stopped with MPL-0005 before:

.. code-block:: text

   [INFO MPL-0035] Macro u_bank_ne placed. Bounding box (193.400um, 157.632um), (305.720um, 303.972um). Orientation MY
   [INFO MPL-0035] Macro u_bank_se placed. Bounding box (193.400um, 1.092um), (305.720um, 147.432um). Orientation R180

Synthesis names each flop after the register bit that it holds, so the paths
read against the RTL (``u_table.op_count[4]_reg`` in place of names such as
``_16030_``).

The timing view is now written from the bank's constraints without their port
drivers, and without its two clock-tree arcs. The choice is described in
section 4 of *Mouflon-PCR partition sizes and budgets*. The views script stops unless it removes
exactly two such arcs. The earlier ``set_drive 0`` in that script did not take
the driving cell off, as the models written from this run's database with
each setting show:

==========================================  ==============  ===========
Arc                                         Driving cell    No driver
==========================================  ==============  ===========
``clk`` min_clock_tree_path, rise (ps)      497.3           0.0
``clk`` max_clock_tree_path, rise (ps)      n/a             771.0
``req_tab_index[0]`` setup, rise (ps)       220.0           209.5
``ret_tab_error`` clock to output (ps)      148.8           148.8
==========================================  ==============  ===========

The arcs with the driving cell are the same with and without ``set_drive 0``.
Without the driver, the clock pin's arcs still span 0 to 771 ps, because the
clock gate of a write buffer slot (``u_ring.slot[0].data[0]_reg`` and the
rest of its line) drives its flops unbuffered, so both arcs are removed.

3 Timing
========

The figures at the slow corner are listed below.

==========================  =================  ==============  ==============
Figure                      place_first        This, first     This, second
==========================  =================  ==============  ==============
Global placement WNS (ps)   -69.4              n/a             -50.6
Detailed WNS (ps)           -0.5               1.3             -7.8
Detailed TNS (ps)           -0.5               0.0             -8.1
Detailed hold (ps)          20.5               20.7            20.7
Cells                       n/a                15,236          15,343
Cell area (um2)             2,212              2,449           2,435
==========================  =================  ==============  ==============

The worst path of the second run is a ring write, from ``req_wr_row[0]`` at
its 355 ps budget through a buffer tree of fanouts 18 and 22 into the write
data of ``u_ring.u_pair0_high.u_macro``. It misses by 7.8 ps, within the
-44 ps allowed at detailed placement. The outline stayed 112.320 x 146.340 um.

4 Checks
========

``check-floorplan`` passed every item, and ``check-floorplan-bad`` rejected the
bad settings on utilization, routing layer and pin layers. ``signoff run
--early`` on the placed database, with a configuration outside the repository
that points at this build, gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing.

5 Not checked
=============

The clock tree, routing, drop and hold at the fast corner were not run. The
view's clock pin still carries the bare net's 370 fF.
