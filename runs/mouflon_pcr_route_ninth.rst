===========================================================================
Run mouflon_pcr_route_ninth: repair stage after the ECO stage (release build)
===========================================================================

1 Run
=====

The top's new repair stage (``9_fix``) and every stage after it were built at
8 threads with ``make -j2 handoff THREADS=8`` in a clean clone of commit
f50f917, on a copy of the build folder of ``mouflon_pcr_route_eighth``: the
bank and the top up to detailed routing are those of
``mouflon_pcr_route_sixth``, and the top's ECO stage is that of
``mouflon_pcr_route_eighth``, whose ECO script commit f50f917 takes back
(content stamps unchanged, so neither was run again). The top's sign-off run
was ``signoff run signoff/mouflon_pcr.toml -j 7 --record``; ``make -k
check-flat CHECK_THREADS=4`` read its outputs and those of the bank's
sign-off run of ``mouflon_pcr_route_sixth``, and ``make -k check-scan
check-reset-x check-latency check-clock check-cells check-ir`` ran after it.

2 Changes and their reasons
===========================

All in the new stage (``flow/scripts/fix.tcl``, the top's settings in
``flow/scripts/fix_mouflon_pcr.tcl``), which the top's final stage now reads:

* Parasitics of the ECO stage's database are extracted in a session of their
  own (``flow/scripts/extract.tcl``). In a first trial the stage extracted
  them itself, and detailed routing then found 1,249,410 violations at 20%
  of its first iteration on wires that it was to keep: extraction drops the
  router's patches from the database in memory (the final stage's notes say
  the same of the GDS).
* The bank's timing models hold the bank's input paths and clock tree
  without the constraints' derates: the SS model written with and without
  ``set_timing_derate`` on the bank's final database came out byte for byte
  the same (a probe of ``write_timing_model``). Sign-off through the models
  gave ``u_bank_nw/req_tab_index[2]`` +15.0 ps where flat timing of
  ``mouflon_pcr_route_eighth`` read -6.2 ps; late derate on the 181 ps inside
  the bank (9 ps) and early derate on its 240 ps of clock tree (12 ps)
  account for the 21.2 ps. The stage times the banks' input pins with 67 ps
  of setup uncertainty at their clock pins (27 ps of the constraints and
  40 ps) and repairs the paths into them by sizing: 19 pins were below zero
  (worst -25.0 ps), 53 cells were resized (11 up, 42 to LVT), worst after
  +0.2 ps.
* Setup everywhere is repaired to 10 ps by sizing, since every signal net
  is routed again (below): 9 endpoints, 10 cells resized.
* Each register data pin below 12 ps of hold at either corner gets a BUFx2
  of its own, where its setup slack is at least 60 ps: 7 buffers, on the
  hull port 0 registers ``fresh_beats[1]`` (-1.1 ps at SS, sign-off's
  -0.7 ps miss), ``fresh_count[5]`` (-0.5 ps at FF, sign-off's -0.4 ps),
  ``fresh_beats[0]``, ``fresh_count[4]``, ``spare_info[13]``, ``entry0[21]``
  and ``entry1[21]``; none left below 12 ps on the stage's own wires.
* Only the new and resized cells are placed (63 cells, largest move 0.8 um),
  and every signal net is routed again, as in the ECO stage. In two trials
  that routed only the changed nets (124), and then those with the 913
  nets whose guides came within a micron of a new or resized cell, detailed
  routing held 38 and 34 spacing violations on M1 and M2 from its second
  iteration on and did not mend them; both trials were stopped.

3 Stages
========

======================  ========  ===========  =========
Stage                   WNS (ps)  TNS (ps)     Hold (ps)
======================  ========  ===========  =========
Repair, extracted, in   1.4       0.0          -1.1
Final, extracted        4.7       0.0          11.4
======================  ========  ===========  =========

The extraction took 4 minutes and the repair stage 62 (detailed routing 54
minutes, peak 31.9 GB); routing ended with no violation. Final, GDS and
views took 8 minutes.

4 Sign-off
==========

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
         setup/func/SS +4.7 ps, u_bank_ne/ret_beat_data[201] to u_tile_port1.head_data[201]_reg/D
         hold/func/SS  +15.3 ps, hull0_data[22] to u_write_path.u_hull0.fresh_count[6]_reg/D
         hold/func/FF  +11.9 ps, hull0_data[10] to u_write_path.u_hull0.fresh_patch[10]_reg/D
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 43.7 ps (at most 44.4 ps); slew/func/TT 54.4 ps (at most 60 ps)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=10581 wire_length_um=7.9127e+05 power_mw=198.18
        setup_slack_ns=0.004722 hold_slack_ns=0.011863 ...
   SIGNOFF PASS mouflon_pcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no locked folder
beside it; in the work tree ``signoff lock`` passes. Setup is met with
+4.7 ps at the slow corner, hold with +11.9 ps at the fast one; every hold
endpoint that missed in ``mouflon_pcr_route_eighth`` is met. The port
registers of the core clock spread 43.7 ps about their mean at the slow
corner, 0.7 ps inside the limit (39.7 ps in ``mouflon_pcr_route_sixth``).

5 Flat timing
=============

.. code-block:: text

   flat func SS: setup WNS 6.4 ps, TNS 0.0 ps, 0 failing; hold WNS 18.0 ps, 0 failing;
        0 pins over their slew limit; external registers at 595.0 ps: setup 7.6 ps, hold 52.5 ps: PASS
   flat func FF: setup WNS 176.3 ps, 0 failing; hold WNS 10.9 ps, 0 failing; 0 pins over their
        slew limit; external registers at 341.0 ps: setup 176.3 ps, hold 13.9 ps: PASS
   flat shift SS: hold WNS 4.3 ps, 0 failing; 0 pins over their slew limit: PASS
   flat shift FF: hold WNS 5.3 ps, 0 failing; 0 pins over their slew limit: PASS

   bank boundary, func SS (late and early arrival after the bank's mean register clock arrival)
   group      dir     late    early    setup     hold   worst setup pin
   req_tab_*  inp    611.6    158.5     36.7    117.0   u_bank_sw/req_tab_index[2]
   req_wr_*   inp    448.3     83.5      8.2     90.5   u_bank_se/req_wr_row[0]
   req_rd_*   inp    301.3     94.3    109.9     77.4   u_bank_ne/req_rd_row[8]
   req_take*  inp    267.2    127.4     98.8    133.1   u_bank_ne/req_take[1]
   rst_n      inp    412.2    304.7      7.3    355.0   u_bank_ne/rst_n
   ret_*      out    821.7   -371.1     10.7    130.7   u_bank_ne/ret_beat_data[201]

Flat timing passes in both modes at both corners for the first time (the
group table above is condensed from ``func.SS.boundary.rpt`` by group).
Against ``mouflon_pcr_route_eighth``: setup into the banks' SRAMs from -6.2
to +6.4 ps, shift-mode hold at SS from -5.5 to +4.3 ps; the front end's and
tiler's registers stay met (setup +7.6 ps, hold +13.9 ps).
The boundary report lists eight bank pins as untimed, each bank's
``ret_beat_valid`` and ``ret_beat_reader``: the top's RTL connects them to
wires that nothing reads (``rtl/mouflon_pcr.v``; the top takes the beats by
its own order queue and reads only ``ret_beat_data``), so no path ends
behind them.

The bank's late input budgets are still overrun: the request table inputs
arrive up to 611.6 ps after the bank's mean register clock arrival
(budget 533 ps) and the write requests up to 448.3 ps (budget 355 ps),
and flat timing meets both with the bank's netlist as it stands. The
budgets are not rebudgeted: the bank's stages read its constraints, so a
new budget rebuilds the bank and then the top.

6 What follows from it
======================

* The top meets sign-off and flat timing with the committed flow.
* The bank's timing models should carry the derates of its constraints
  (setup and hold values raised by the derated difference of each input's
  paths), so that the top's repairs need no extra uncertainty at the bank
  clock pins; that changes the bank's views and rebuilds the top.
* The late budgets of the bank's request inputs can then be taken from this
  flat timing, with the bank rebuilt against them.
