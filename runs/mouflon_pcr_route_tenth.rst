===========================================================================
Run mouflon_pcr_route_tenth: top on the rebudgeted bank's derated views
===========================================================================

1 Run
=====

Both levels were built at 8 threads with ``make -j2 handoff THREADS=8`` in a
clone of commit 0db285e, on a copy of the build folder of
``mouflon_pcr_route_ninth``. The bank was rebuilt from its floorplan (run
``pcr_bank_route_eighth``, its own record), and the top from its synthesis,
since its synthesis reads the placed bank's view: every stage of the top ran
again. The top's sign-off run was ``signoff run signoff/mouflon_pcr.toml -j 7
--record``; ``make -k check-flat CHECK_THREADS=4`` read its outputs and those
of the bank's sign-off run, and ``make -k check-scan check-reset-x
check-latency check-clock check-cells check-ir CHECK_THREADS=4`` ran after
it (``check-ir`` again once the sign-off run had written its report).
``mouflon_pcr_route_tenth.png`` beside this record is the final top.

2 Changes and their reasons
===========================

* The bank's port budgets come from flat timing of run
  ``mouflon_pcr_route_ninth``, and the bank's timing views raise each input
  pin's setup and hold constraints by what the bank's derates take from it
  (budgets document, sections 4 and 5).
* The top's repair stage times the banks' input pins with 37 ps of setup
  uncertainty at their clock pins (27 ps of the constraints and 10 ps for the
  input slew, which the views' scalar constraints leave out), in place of
  67 ps.
* Flat timing holds the top's arrivals against the bank's budgets, read from
  the bank's constraints.

3 Stages
========

Figures are at the slow corner, from each stage's own report.

========================  ========  ===========  =========
Stage                     WNS (ps)  TNS (ps)     Hold (ps)
========================  ========  ===========  =========
Detailed placement        0.8       0.0          21.9
Clock tree, built         -178.9    -23,414.1    -85.9
Clock tree, repair        5.7       0.0          4.5
Global route, before      -7.8      -58.7        -91.2
Global route, repair      6.1       0.0          5.0
ECO, extracted, before    -52.4     -389.8       3.2
Repair, extracted, in     2.3       0.0          6.3
Final, extracted          5.3       0.0          12.6
========================  ========  ===========  =========

The hold repair inserted 15,285 buffers at the tree, 309 at global route and
595 in the ECO stage, whose repair changed 5,726 nets (every signal net routed
again). In the repair stage no bank input was below zero with the 37 ps of
uncertainty; setup was repaired to 10 ps by sizing, and 10 hold buffers went
on six register data pins, two of them (``u_tile_port1.spare_patch[4]`` and
``[2]``) in three rounds, since the first buffer on each left it worse on the
stage's estimated wires (-12.5 and -10.6 ps); 10.9 ps remained at
``spare_patch[4]`` after the last round. Detailed routing of the three routed
stages ended with no violation (the repair stage's in 49 minutes, peak
32.1 GB). The top took from 22:31 to 02:09 from its floorplan to its views.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
         setup/func/SS  +5.3 ps, u_bank_ne/ret_beat_data[195] to u_tile_port0.head_data[195]_reg/D
         hold/func/SS   +18.7 ps, tile0_req_patch[8] to u_tile_port0.spare_patch[8]_reg/D
         hold/func/FF   +12.4 ps, ahb_hwdata[1] to u_write_path.u_config.u_ahb.write_data[1]_reg/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 41.2 ps (at most 44.4 ps); slew/func/TT 59.3 ps (at most 60 ps)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.88 % (at most 2), drop/VSS 1.94 % (at most 2)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   figures: synth_cells=49888 cell_area_um2=10527 wire_length_um=7.8433e+05 power_mw=198.18
            setup_slack_ns=0.005263 hold_slack_ns=0.012404 timed_endpoints=59216
   SIGNOFF PASS mouflon_pcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no locked folder
beside it; in the work tree ``signoff lock`` passes. Coverage is 100% of
lines and 99.85% of branches. The clock-pin slew at the typical corner is
59.3 ps, 0.7 ps inside its limit (54.4 ps in ``mouflon_pcr_route_ninth``),
at ``u_fetch_sched.g_reader[1].u_queue.slot_patch[15][10]_reg/CLK``; the
port registers of the core clock spread 41.2 ps about their mean (43.7 ps
before).

Sign-off through the bank's views now reads the banks' inputs as flat
timing does: ``u_bank_nw/req_tab_index[5]`` +29.0 ps in sign-off and
+29.2 ps in flat timing; ``u_bank_se/req_wr_valid`` +36.5 ps in sign-off and
+28.2 ps in flat timing, 8.3 ps apart, within the repair stage's 10 ps for
the input slew (``sta.tsv`` of the sign-off run against
``func.SS.boundary.rpt``).

5 Flat timing
=============

.. code-block:: text

   flat func SS: setup WNS 4.3 ps, TNS 0.0 ps, 0 failing; hold WNS 15.3 ps, 0 failing;
        0 pins over their slew limit; external registers at 595.0 ps: setup 4.3 ps, hold 51.6 ps;
        bank budgets: 0 pin edges overrun, late margin 23.3 ps (u_bank_sw/req_tab_index[7]),
        early margin 32.7 ps (u_bank_nw/req_wr_row[0]): PASS
   flat func FF: setup WNS 171.3 ps, 0 failing; hold WNS 7.3 ps, 0 failing; 0 pins over their
        slew limit; external registers at 340.5 ps: setup 171.3 ps, hold 7.3 ps; bank budgets:
        147 pin edges overrun, late margin 204.5 ps, early margin -30.5 ps
        (u_bank_nw/req_tab_segment[3]): PASS
   flat shift SS: hold WNS 7.9 ps, 0 failing; 0 pins over their slew limit; bank budgets:
        0 pin edges overrun: PASS
   flat shift FF: hold WNS 3.1 ps, 0 failing; 0 pins over their slew limit; bank budgets:
        147 pin edges overrun, early margin -30.5 ps: PASS

   bank boundary, func SS (arrival after the bank's mean register clock arrival; budget:
   least margin to the bank's budgets)
   group      dir   top max  top min    setup     hold   budget   worst setup pin
   req_tab_*  inp     649.2    161.2     29.2    108.0     23.3   u_bank_nw/req_tab_index[5]
   req_wr_*   inp     438.2     82.7     28.2     87.9     28.9   u_bank_se/req_wr_valid
   req_rd_*   inp     318.5    125.8     96.9     98.8     36.5   u_bank_ne/req_rd_row[1]
   req_take*  inp     284.6    145.9     77.2    135.0     70.4   u_bank_ne/req_take[1]
   rst_n      inp     398.8    290.9     48.7    426.5     25.2   u_bank_nw/rst_n
   ret_*      out     563.7     61.3     10.0    126.1     27.5   u_bank_ne/ret_beat_data[195]

Flat timing passes in both modes at both corners, and the top's arrivals lie
inside the bank's budgets at the slow corner, where the check judges them.
The budgets' early edges, taken from slow-corner arrivals and applied by the
bank's constraints at every corner, are undercut at the fast corner by up to
30.5 ps at 147 pin edges (request table, ring write and read requests); flat
timing meets hold on those paths in place (+7.3 ps in func, +3.1 ps in
shift). The eight untimed bank pins are again the banks' ``ret_beat_valid``
and ``ret_beat_reader``, which the top's RTL leaves unread.

6 Own checks
============

.. code-block:: text

   SCAN PASS (20 chains, 30306 registers, longest 4355); bank: 4 chains, 4292 registers
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 590.6 ps (limit 595) at u_bank_nw/u_ring.u_pair0_high.u_macro/clk: PASS
   clock flat SS: u_bank_nw insertion from its clk pin 317.0 ps (limit 350), pin at 273.6 ps: PASS
   clock flat SS: skew 70.1 ps (limit 100) over 30233 registers, 498.7 to 568.8 ps: PASS
   clock flat SS: mean arrival top 527.6 ps, banks 526.2 ps, top minus banks 1.3 ps
   cells mouflon_pcr: 72988 cells (RVT 71917, LVT 1071, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 42.1% of 24992 um2 core outside macros: PASS
   cells pcr_bank: utilization 59.3% of 15883 um2 core: PASS
   ir mouflon_pcr VDD: 1.88% (13.1 mV), share 2.0%: PASS;  VSS: 1.94% (13.6 mV): PASS
   ir pcr_bank VDD: 0.73% (5.1 mV), VSS: 0.74% (5.2 mV), share 1.0%: PASS
   ir both levels: VDD 2.61% (18.3 mV), VSS 2.68% (18.8 mV), limit 3.0%: PASS

The latest clock pin from ``clk`` is a ring SRAM of ``u_bank_nw`` at
590.6 ps, 4.4 ps inside the 595 ps limit (563.9 ps in
``mouflon_pcr_route_ninth``): the bank's SRAM clock pins now spread from
264.4 to 329.6 ps behind its pin (``pcr_bank_route_eighth``).

7 What is close to its limit
============================

* Clock-pin slew at the typical corner: 59.3 ps of 60 ps.
* Insertion from ``clk``: 590.6 ps of 595 ps, at a bank SRAM.
* Port-register skew of the core clock: 41.2 ps of 44.4 ps.
* Hold in flat timing at the fast corner in shift mode: +3.1 ps.
