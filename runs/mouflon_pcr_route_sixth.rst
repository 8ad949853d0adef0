=====================================================================
Run mouflon_pcr_route_sixth: stronger clock drivers in the ECO stage
=====================================================================

1 Run
=====

Both levels were built from an empty build folder, in a clean clone, with
``make -j2 handoff THREADS=8``: the bank and the top up to detailed routing
at commit e29883d (the flow of commit 9f56258), and the top's ECO stage and
everything after it at commit afad530. The bank came out as in
``pcr_bank_route_seventh``: its sign-off run (``signoff run
signoff/pcr_bank.toml -j 6``) gave SIGNOFF PASS with the same figures
(setup +1.5 ps, hold +16.5 ps, 41.1 mW). The top's stages up to global
route repeated ``mouflon_pcr_route_fifth`` to the tenth of a picosecond
(global route: -7.0 ps before repair, +8.6 ps and hold +2.9 ps after). The
top's sign-off run was ``signoff run signoff/mouflon_pcr.toml -j 7
--record``, with the pending rows of the clock check taken out beforehand;
the own checks (``make -k own-checks THREADS=4 CHECK_THREADS=3``) read both
sign-off runs' outputs, and ``make mouflon_pcr-routed-image`` drew
``mouflon_pcr_routed.png``.

2 Changes and their reasons
===========================

Each in the top's ECO stage (``flow/scripts/eco_mouflon_pcr.tcl``), aimed
at the two clock failures of ``mouflon_pcr_eco_second``:

* Port registers more than 25 ps after the port registers' mean get a
  stronger clock gate and a stronger buffer above it. On the ECO stage's
  wires, 32 tile response heads of tile port 1 stood 38.4 ps after the
  mean; the two clock gates went from ICGx4 to ICGx5 and their leaf buffer
  from BUFx8 to BUFx10, which the stage's port report put at +29.5 ps.
* The driver of every clock pin above 76 ps of slew at the slow corner
  takes one drive step up. Sign-off holds clock pins to 60 ps at the
  typical corner; on the bank of this run a clock pin's typical slew was
  0.65 to 0.74 times its slow one. 274 pins were over; 20 clock gates went
  from ICGx4 to ICGx5, among them the gate of the fetch queue whose 11
  pins read 60.9 ps at the typical corner in ``mouflon_pcr_eco_second``
  (88.5 ps at the slow corner here), and no pin stayed over.
* Clock cells are resized through the resizer (``replace_cell``). The
  first attempt swapped masters in the database, and the first setup
  repair after it stopped with GRT-0703 (no routing segment at a pin).
* Four trunk buffers at the clock root, one more than before, to bring the
  port registers closer to the front end's and tiler's 595 ps. Five were
  tried first: the first setup repair then stopped with GRT-0703 as well,
  while trial runs of the stage up to the end of repair (no routing) with
  three and four went through.

3 Stages
========

Figures are at the slow corner, from each stage's own report; the stages
up to global route are those of ``mouflon_pcr_route_fifth`` to the tenth of
a picosecond.

======================  ========  ===========  =========
Stage                   WNS (ps)  TNS (ps)     Hold (ps)
======================  ========  ===========  =========
Global route, repair    8.6       0.0          2.9
ECO, extracted, before  -27.9     -629.7       3.1
Final, extracted        8.2       0.0          4.2
======================  ========  ===========  =========

The ECO stage put 56 hold buffers in, changed 3,841 nets and rerouted every
signal net (51 minutes at 8 threads, detailed route with no marker left).
Its port report (``build/mouflon_pcr/port_clock.rpt``, slow corner, wires
of the new nets estimated) gave 2,592 port registers at a mean of 526.7 ps
before its edits, 177 of them on 31 clock nets delayed, and a spread of
-28.3 to +29.5 ps about the mean of 529.0 ps after them.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.039683 ns (at most 0.04444), u_tile_port1.head_data[200]_reg/CLK
              at 0.5567, mean 0.517; 0 of 2590 port registers over
         slew/func/TT: 51.124 ps (at most 60), u_fetch_sched.g_reader[0].u_queue.slot_segment[15][5]_reg/CLK;
              0 of 13142 pins over
   PASS  electrical   13 of 13 items passed
   figures: setup_slack_ns=0.00818 hold_slack_ns=0.004693 power_mw=197.56 ir_drop_pct=1.936
            clock_skew_ns=0.0779 drc_violations=0
   SIGNOFF PASS mouflon_pcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top is signed off. Both clock failures of ``mouflon_pcr_eco_second``
are closed: the worst clock-pin slew at the typical corner fell from
60.9 ps to 51.1 ps, and the port-register skew of the core clock from
46.1 ps to 39.7 ps at the slow corner (31.0 ps typical, 27.4 ps fast).
Setup is +8.2 ps at the slow corner and hold +4.7 ps at the fast one
(+8.8 ps slow, +9.4 ps typical). ``lock`` reads N/A only because the
clone has no locked folder beside it.

5 Own checks
============

.. code-block:: text

   SCAN PASS (4 chains, 4292 registers, longest 1073)
   SCAN PASS (20 chains, 30306 registers, longest 4355)
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 566.2 ps (limit 595) at u_bank_nw/u_return.u_rrq_1.entry[4].data[119]_reg/CLK: PASS
   clock flat SS: banks 293.0 to 296.3 ps from their clk pins (limit 350): PASS
   clock flat SS: skew 87.4 ps (limit 100) over 30233 registers, 478.8 to 566.2 ps: PASS
   clock flat SS: mean arrival top 517.0 ps, banks 525.9 ps, top minus banks -8.9 ps
   clock flat SS: latest late arrival, derated, 609.1 ps (reported)
   clock bank SS: insertion from clk 306.9 ps (limit 350), skew 51.7 ps: PASS
   cells whole: 146674 cells (RVT 145959, LVT 715, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 41.4% of 24992 um2 core outside macros: PASS
   cells pcr_bank: utilization 59.4% of 15883 um2 core: PASS
   ir pcr_bank VDD 0.57%, VSS 0.56% (share 1.0%); mouflon_pcr VDD 1.88%, VSS 1.94% (share 2.0%): PASS
   ir VDD both levels: 2.45% (17.1 mV), VSS 2.49% (17.4 mV), limit 3.0%: PASS
   flat func SS: setup WNS -16.6 ps, 42 failing; hold 12.9 ps; external registers at 595.0 ps:
        setup -8.5 ps, hold 12.9 ps: FAIL (setup)
   flat func FF: hold WNS -14.1 ps, 114 failing; external registers at 341.0 ps: hold -14.1 ps: FAIL (hold)
   flat shift SS and FF: PASS (hold 5.1 and 4.4 ps)
   check-flat-bad: rejected as expected (a bank pin held to 50 ps, and a fast session without the
        slow corner's register arrival)

The fourth trunk buffer took every register 23.9 ps later than in
``mouflon_pcr_eco_second`` (insertion 566.2 ps against 542.3 ps); the skew
across both levels is 87.4 ps. Against the front end's and tiler's
registers at 595 ps, flat setup at the ports went from -38.1 to -8.5 ps and
hold from -11.7 to +12.9 ps at the slow corner. At the fast corner the
check now holds those registers at 595 ps times the ratio of the mean
register arrival there to that at the slow corner (341.0 ps), where the
runs before held them at 595 ps (hold -281.3 ps in ``mouflon_pcr_eco_second``);
the outputs miss hold there by 14.1 ps. The worst flat setup, -16.6 ps, is
at the bank boundary: the request-table index into ``u_bank_nw`` (and the
write requests, -13.3 ps), which the top's sign-off through the bank's
timing model passes with 8.2 ps to spare.

6 Not done
==========

* Flat timing stays open (``flat_timing`` in ``signoff/pending``): the port
  registers are clocked at a mean of 517.0 ps, not just under 595 ps, and
  a fifth trunk buffer stopped the ECO stage (section 2). Why five stages
  stop the router's incremental update and four do not was not found.
* The top's sign-off through the bank's timing model and flat timing differ
  by about 25 ps on the request paths into the banks (+8.2 ps against
  -16.6 ps). The worst flat path runs from a register of hull port 0's
  queue, clocked at 540.2 ps, through the top's request-table logic into
  ``u_bank_nw`` (176.8 ps of slew at the bank's pin) and on to the address
  of a table SRAM, whose clock arrives at 513.4 ps after the edge; in flat
  timing the derates act on the whole clock path below the last common
  buffer at 114.6 ps (15.4 ps of common-path credit). Which part of the
  difference the model misses was not worked out. The bank's late input
  budgets stay as they were (``port_rebudget``).
* The flat clock check reports the latest derated arrival, 609.1 ps, beside
  the judged insertion of 566.2 ps; the 595 ps limit is judged on the
  insertion without derates.
