=====================================================================
Run mouflon_pcr_eco_first: ECO edits on the routed top, no wire estimate
=====================================================================

1 Run
=====

The ECO stage of the top was built again on the routed database of
``mouflon_pcr_route_fifth`` (its stages up to detailed route, and the bank,
copied from that clean clone), with ``make mouflon_pcr-handoff THREADS=8``
and the ECO scripts of commit 9f56258 without their wire estimate
(section 2). The bank's ECO stage ran again, since
``eco.tcl`` changed, and wrote a database byte-identical to that of
``pcr_bank_route_seventh``; nothing after it in the bank ran again. The
sign-off run was ``signoff run signoff/mouflon_pcr.toml -j 7 --record``
with ``signoff/pending`` as in commit 4cef2ba; of the own checks only
``make check-clock`` was run.

2 Changes and their reasons
===========================

* Each load of the two tie cells gets a tie cell of its own beside it
  (``repair_tie_fanout``, 2 tie cells became 75), for the constant-one net
  that had reached 0.35 to 0.37 ns of slew at the reset synchronizers.
* Three trunk buffers go between the ``clk`` port and all of its loads, so
  every register of both levels comes later by the same delay, towards the
  front end's and tiler's 595 ps.
* Port registers more than 25 ps ahead of their mean clock arrival (slow
  corner, mean of early and late, as sign-off counts it) get a BUFx4 delay
  buffer of their own on their clock net: 177 registers on 31 nets.
* Setup is repaired once more after hold repair, keeping every hold
  buffer, to 35 ps, and hold once more after it.
* Drivers whose standard-cell pins stay above 0.25 ns of slew after repair
  take the next drive strength of their family (179 changes over three
  rounds).

3 Result
========

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail pending/slew/{func,shift}/{SS,TT,FF}: nothing fails under the pending row: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.02783 ns, tile0_rsp_ready to u_tile_port0.read_hot[2]_reg/D;
              12 of 28684 endpoints miss, by 0.1393 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.046438 ns (at most 0.04444), u_tile_port1.head_data[172]_reg/CLK
              at 0.5459, mean 0.4994; 32 of 2590 port registers over
   SIGNOFF FAIL mouflon_pcr (not signed off): 25 passed; failed: electrical; open: slack, clocks

Slew passes at every corner; the six pending slew rows fail only because
nothing fails under them. Hold is +10.7 ps at the fast corner and +21.9 ps
at the slow one, IR 1.94%, clock slew 59.1 ps, power 197.6 mW.

Setup is worse than before the ECO (-27.8 ps over 12 endpoints against
-18.1 over 3). The timer gave the nets that repair made no wire at all
(EST-0027, "no estimated parasitics. Using wire load models"), so each new
hold buffer was timed at about half its routed delay: hold repair put 434
of them in and strung up to three on a tile request input, and those paths
then missed setup once routed. The early side of the port registers is
closed, but the tile response heads of tile port 1 now stand 46.4 ps after
the mean (limit 44.4 ps).

Own clock check: insertion 545.9 ps from the ``clk`` pin (limit 595 ps),
the banks 293.4 to 296.1 ps from their pins, skew 84.2 ps across both
levels (limit 100 ps), top minus banks +0.1 ps.
