=============================================================================================
Run mouflon_pcr_route_eighth: clock gates of the ports clocked later in the ECO stage (trial)
=============================================================================================

1 Run
=====

The top's ECO stage and every stage after it were rebuilt at 8 threads on
the routed top of ``mouflon_pcr_route_sixth`` (bank and top up to detailed
routing unchanged), with the ECO script of commit 5b5aab9, by
``make -j2 handoff THREADS=8`` in a clean clone of that commit. The top's
sign-off run was ``signoff run signoff/mouflon_pcr.toml -j 7 --record``,
and ``make -k check-flat CHECK_THREADS=4`` read its outputs and those of the
bank's sign-off run of ``mouflon_pcr_route_sixth``. The result is not
signed off, by less than a picosecond of hold on two endpoints, and the
committed ECO script is again that of commit afad530, which builds
``mouflon_pcr_route_sixth``; this record keeps what the trial showed.

2 Changes and their reasons
===========================

Each in the top's ECO stage (``flow/scripts/eco_mouflon_pcr.tcl`` of commit
5b5aab9), on top of those of ``mouflon_pcr_route_seventh`` (repeaters on the
bank inputs, the hull and tile ports timed against the front end's and
tiler's registers for the repairs, setup repair without buffer removal):

* The bank input repeaters have their supply pins joined as they are made.
  In ``mouflon_pcr_route_seventh`` the stage's ``global_connect`` left the
  796 dont_touch repeaters off the supplies (grid and IR failed); a
  dont_touch cell's pins cannot be connected afterwards (ODB-0369, seen in
  a trial of the stage's edits).
* Clock gates enabled from the hull and tile inputs with negative setup
  slack against the external budgets get a BUFx4 of their own ahead of
  their clock pin, one for the gates of a leaf net, unless a port register
  behind the gate would then come more than 30 ps after the port
  registers' mean (taking 35 ps for the buffer), and never the gate of
  the budgets' reference register. A first trial of the edits, with every
  gate below 10 ps delayed, took the worst enable slack from -39.0 to
  -4.5 ps but put tile port 1's response heads 50.0 ps after the mean
  (sign-off allows 44.4 ps). In this run 27 gates on 14 leaf nets were
  delayed and 28 kept their clock; the stage's port report gave the port
  registers a spread of -34.4 to +27.5 ps about a mean of 534.3 ps after
  them (estimated wires on the new nets).
* The outputs' hold budget counts from the reference register's early
  clock arrival at the fast corner (272.5 ps), not its late one (314.1 ps).
  Timed from the late one, the stage read the hold of
  ``tile0_rsp_data[99]`` on the outputs of ``mouflon_pcr_route_seventh`` at
  +20.0 ps where flat timing read -15.2 ps; from the early one, at
  -11.7 ps. Its margin is the hold margin of the stage's repair (20 ps).
* The inputs' early budget is 5 ps lower, for the hull data inputs whose
  hold missed after rerouting in ``mouflon_pcr_route_seventh``.
* Every buffer driving an output port above 150 ps of slew at the slow
  corner takes one drive step up, in up to two rounds (48 steps): in
  ``mouflon_pcr_route_seventh`` the BUFx2 of ``ahb_hrdata[19]`` came out of
  rerouting at 388 ps.

3 Stages
========

======================  ========  ===========  =========
Stage                   WNS (ps)  TNS (ps)     Hold (ps)
======================  ========  ===========  =========
ECO, extracted, before  -27.9     -629.7       3.1
Final, extracted        1.4       0.0          -1.1
======================  ========  ===========  =========

The ECO stage took 62 minutes; it changed 8,029 nets and rerouted every
signal net, and detailed routing ended with no marker. Its first setup
repair started from -47.8 ps at 993 endpoints (hull port 1's
``fresh_zero`` register, behind a delayed gate, into the spill engine) and
ended at -8.7 ps; hold repair put 89 and then 2 buffers in; the second
setup repair ended at -14.2 ps at the free report's counters, from the hull
inputs against the raised budgets.

4 Sign-off
==========

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        38 of 42 items passed
         fail hold/func/SS: -0.000701 ns (at least 0), hull0_data[13] to
              u_write_path.u_hull0.fresh_beats[1]_reg/D; 1 of 28648 endpoints miss
         fail hold/func/FF: -0.000432 ns (at least 0), hull0_data[21] to
              u_write_path.u_hull0.fresh_count[5]_reg/D; 1 of 28648 endpoints miss
         fail hold/shift/SS: -0.000701 ns, the same endpoint
         fail hold/shift/FF: -0.000432 ns, the same endpoint
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=10580 wire_length_um=7.9111e+05 power_mw=198.17
        setup_slack_ns=0.001405 ...
   SIGNOFF FAIL mouflon_pcr (not signed off): 27 passed; failed: slack

Setup is met at every corner (worst +1.4 ps at the slow corner, from
``u_bank_nw/ret_beat_data[167]`` into tile port 1's response head). Hold
misses on one endpoint at each of the slow and fast corners, in both
modes: from ``hull0_data[13]`` into the hull port's ``fresh_beats[1]``
register by 0.7 ps at the slow corner, and from ``hull0_data[21]`` into
``fresh_count[5]`` by 0.4 ps at the fast one. Both registers are clocked
late by the stage's delay buffer for early port registers, and both paths
count from the reference register that the constraints pick when they are
read, which is not the one that the ECO stage's repairs counted from. The
grid and IR checks pass with the repeaters on the supplies, and no pin is
over its slew limit.

5 Flat timing
=============

.. code-block:: text

   flat func SS: setup WNS -6.2 ps, TNS -16.6 ps, 6 failing; hold WNS 1.5 ps, 0 failing;
        0 pins over their slew limit; external registers at 595.0 ps: setup 8.3 ps, hold 55.1 ps
   flat func FF: PASS (hold WNS 4.0 ps); external registers at 341.0 ps: setup 179.4 ps, hold 13.9 ps
   flat shift SS: hold WNS -5.5 ps, 2 failing; 0 pins over their slew limit
   flat shift FF: PASS (hold 0.0 ps)

   group      dir     top max    top min      setup       hold  untimed  worst setup pin
   req_tab_*  inp       628.9      161.8       -6.2      116.9        0  u_bank_nw/req_tab_index[2]
   req_wr_*   inp       440.5      104.6       -4.9       92.3        0  u_bank_se/req_wr_row[0]
   req_rd_*   inp       303.8       98.3      107.0       76.8        0  u_bank_ne/req_rd_row[8]
   req_take*  inp       267.4      139.2       98.5      129.0        0  u_bank_ne/req_take[1]
   rst_n      inp       411.5      291.6        8.2      341.9        0  u_bank_ne/rst_n
   ret_*      out       561.1       71.2        8.1      126.7        8  u_bank_nw/ret_beat_data[167]

Against ``mouflon_pcr_route_seventh`` on the same check: the ports now meet
the front end's and tiler's registers at both corners (setup -9.2 to
+8.3 ps at the slow corner, hold -15.2 to +13.9 ps at the fast one), the
fast corner passes in both modes, and no cell pin is over its slew limit.
The eight pins counted as untimed are the banks' ``ret_beat_reader`` and
``ret_beat_valid`` outputs, for which the boundary table found no setup or
hold path; this run did not look further into them. Open: setup into the banks' table and ring SRAMs from the hull queue and
the crossbar's write rows (-6.2 and -4.9 ps, 6 endpoints), which the top
times through the bank's views, and hold at the slow corner in shift mode
from the two hull data inputs that also miss sign-off (-5.5 ps).

6 What follows from it
======================

* The two hold misses need a repair on the routed database against the
  reference register that sign-off's constraints pick, as a stage of its
  own after the ECO stage (one delay buffer each).
* The bank boundary misses are those that the bank's scalar views, written
  with ideal input edges, cannot show at the top: views written with a
  realistic input transition, or a margin on the bank inputs in the top's
  repairs, would need the top rebuilt from the clock tree or the ECO stage.
