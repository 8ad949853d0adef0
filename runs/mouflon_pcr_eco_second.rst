=====================================================================
Run mouflon_pcr_eco_second: ECO edits with wires estimated on new nets
=====================================================================

1 Run
=====

The ECO stage of the top was built again, as in ``mouflon_pcr_eco_first``,
on the routed database of ``mouflon_pcr_route_fifth`` and against the bank
of ``pcr_bank_route_seventh``, with ``make mouflon_pcr-handoff THREADS=8``
and the ECO scripts of commit 9f56258 (the committed
``eco_mouflon_pcr.tcl`` differs from the one run only in the name of the
run that a comment cites). The sign-off run was ``signoff run
signoff/mouflon_pcr.toml -j 7 --record``, with the pending rows of setup and
of slew taken out beforehand; the own checks (``make -k own-checks
THREADS=4 CHECK_THREADS=3``) read its outputs, and ``make
mouflon_pcr-routed-image`` drew ``mouflon_pcr_routed.png``.

2 Change and its reason
=======================

The ECO stage makes a placement estimate of every net first and reads the
extracted wires over it. Unchanged nets keep their extracted values, and
the nets that repair makes or changes are estimated from placement instead
of being timed with no wire. Hold repair then put 53 buffers in where
``mouflon_pcr_eco_first`` put 434, and setup met once routed.

3 Stages
========

======================  ========  ===========  =========  =======
Stage                   WNS (ps)  TNS (ps)     Hold (ps)  Cells
======================  ========  ===========  =========  =======
ECO, extracted, before  -27.9     -629.7       3.1        n/a
Final, extracted        0.9       0.0          6.8        455,675
======================  ========  ===========  =========  =======

The ECO stage changed 3,626 nets and rerouted every signal net (31.6 GB at
its peak, 45 minutes at 8 threads).

4 Sign-off
==========

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
         fail slew/func/TT: 60.916 ps (at most 60), u_fetch_sched.g_reader[1].u_queue.slot_patch[11][7]_reg/CLK;
              11 of 13142 pins over (the same in shift mode)
         fail port_skew/func/SS/clk: 0.046143 ns (at most 0.04444), u_tile_port1.head_data[172]_reg/CLK
              at 0.5384, mean 0.4923; 32 of 2590 port registers over (pending)
   PASS  slack, electrical and the 25 other checks that apply
   figures: setup_slack_ns=0.000885 hold_slack_ns=0.00655 power_mw=197.54 ir_drop_pct=1.936
   SIGNOFF FAIL mouflon_pcr (not signed off): 27 passed; failed: clocks

Setup (+0.9 ps), hold (+6.6 ps at the fast corner, +8.9 ps at the slow
one) and slew pass at every corner. The clock check fails on two counts.
The clock pins behind one clock gate of the fetch queue read 60.9 ps of
slew at the typical corner (limit 60 ps; 59.1 to 59.4 ps in the runs
before): the ECO stage reroutes the clock nets, and this gate's cluster had
no margin. The tile response heads of tile port 1 stand 46.1 ps after the
port registers' mean (limit 44.4 ps), as in ``mouflon_pcr_eco_first``;
the ECO stage delays early port registers but does nothing for late ones.

5 Own checks
============

.. code-block:: text

   SCAN PASS (4 chains, 4292 registers, longest 1073)
   SCAN PASS (20 chains, 30306 registers, longest 4355)
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 542.3 ps (limit 595) at u_bank_nw/u_return.u_rrq_1.entry[4].data[119]_reg/CLK: PASS
   clock flat SS: banks 294.0 to 296.1 ps from their clk pins (limit 350): PASS
   clock flat SS: skew 88.5 ps (limit 100) over 30233 registers, 453.7 to 542.3 ps: PASS
   clock flat SS: mean arrival top 492.3 ps, banks 500.8 ps, top minus banks -8.5 ps
   cells whole: 146589 cells (RVT 145864, LVT 725, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 41.4% of 24992 um2 core outside macros: PASS
   ir VDD both levels: 2.45% (17.1 mV), VSS 2.49% (17.4 mV), limit 3.0%: PASS
   flat func SS: external registers at 595 ps: setup -38.1 ps, hold -11.7 ps: FAIL (setup, hold)
   flat func FF: external registers at 595 ps: hold -281.3 ps: FAIL (hold)
   flat shift SS and FF: PASS

Against ``mouflon_pcr_route_fifth``, the three trunk buffers at the root
moved every register 51 ps later (insertion 542.3 ps against 491.2 ps) and
the port-register delays cut the skew across both levels from 97.6 to
88.5 ps. Flat timing at the ports improved from -137.3 to -38.1 ps of setup
and from -90.6 to -11.7 ps of hold at the slow corner, and stays open.

6 Not done
==========

Neither clock failure has a fix in the committed flow. Two edits of the
ECO stage were tried on the same routed database and not committed:
moving the late gates of tile port 1 one stage up the tree, which took
them to 52 ps before the mean on the ECO stage's estimated wires (that
build ran out of memory in detailed routing, beside another run); and giving the late group's clock gates
and their leaf buffer the next drive strength, which the ECO stage's port
report put at +29.4 ps from the mean (estimated wires), with every clock
driver whose pins exceeded 66 ps of slew at the slow corner upsized as
well (47 clock gates). That build stopped on an error in its clock-driver
step, before routing, so neither edit has a routed or signed-off result.
The routed and signed-off state is the one above.
