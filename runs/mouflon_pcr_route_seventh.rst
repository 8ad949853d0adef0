============================================================================
Run mouflon_pcr_route_seventh: bank input repeaters in the ECO stage (trial)
============================================================================

1 Run
=====

The top's ECO stage and every stage after it were rebuilt at 8 threads on
the routed top of ``mouflon_pcr_route_sixth`` (bank and top up to detailed
routing unchanged, in the clean clone of that run), with the ECO script of
commit a094bde. The top's
sign-off run was ``signoff run signoff/mouflon_pcr.toml -j 7 --record``,
and ``make -k check-flat`` read its outputs and those of the bank's
sign-off run of ``mouflon_pcr_route_sixth``. The result is not signed off,
and the committed ECO script is again that of commit afad530, which builds
``mouflon_pcr_route_sixth``; this record keeps what the trial showed.

2 Changes and their reasons
===========================

Aimed at flat timing of ``mouflon_pcr_route_sixth``, each in the top's ECO
stage:

* Repeaters on bank inputs. The bank's timing views carry no slew limit on
  their pins, and the top left 474 bank inputs above 250 ps at the slow
  corner, up to 750 ps (454 of them ``req_wr_data``); the new slew count of
  ``check-flat`` found 269 of the banks' own input cells behind them over
  their 0.32 ns limit on the outputs of that run, which the top's sign-off
  does not see. The views' setup and hold values are scalars written with
  ideal edges at the bank's inputs, and at a slow edge the bank's input
  buffer takes longer than the view allows: flat timing read
  ``u_bank_nw/req_tab_index[6]`` 51.6 ps worse than the top through the view
  (176.8 ps of slew at the pin; input buffer 77.3 ps against about 25 ps),
  and ``u_bank_sw/req_wr_row[0]`` 64.1 ps worse. Every bank input over
  200 ps got one repeater (BUFx6f) per 200 ps of slew on the straight line
  from its driver, and every bank input over 80 ps with less than 100 ps of
  setup slack one repeater a third of the way from its driver: 804
  repeaters on 627 inputs.
* The hull and tile port budgets were timed for the stage's repairs against
  the front end's and tiler's registers: inputs 48.5 ps later (595 ps less
  the reference register's late arrival of 556.5 ps, and a margin of 10 ps),
  outputs 32.6 ps earlier at the fast corner's scaled 337.4 ps.
* Setup repair without buffer removal. With the repeaters, the first setup
  repair stopped with GRT-0703 (no routing segment at a pin position) in
  three trials, also after an end and a restart of the incremental global
  route, and with every port net and its cells held; the message comes from
  the join of two nets' global routes where a removed buffer stood. With
  ``-skip_buffer_removal`` every repair ran through.

Three builds stopped before this one: the log check found 1,608 'not found'
warnings (``insert_buffer`` appends a number to the instance name that it
is given), resizing refused a buffer ahead of a dont_touch one (RSZ-3017),
and the test_mode port's buffer could not go in ahead of a dont_touch
repeater (RSZ-3006). Trials of the stage up to the end of its edits found
the last two before the build was restarted.

3 Stages
========

======================  ========  ===========  =========
Stage                   WNS (ps)  TNS (ps)     Hold (ps)
======================  ========  ===========  =========
ECO, extracted, before  -27.9     -629.7       3.1
Final, extracted        -15.9     -27.2        -1.6
======================  ========  ===========  =========

The ECO stage changed 4,962 nets and rerouted every signal net; detailed
routing ended with no marker. Its first setup repair, against the
tightened port budgets, started from -39.0 ps at 282 endpoints (the tile
and hull clock gates' enables from the ports) and ended at about -17.5 ps
there.

4 Sign-off
==========

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 1592 supply pins are on no net of their kind (global_connect ties cells that
              were added late): bankpin_80029732/VDD, bankpin_80029732/VSS, ... and 1587 more
   ERROR ir           0 of 1 items passed
         error run: the current of bankpin_80029732, bankpin_79929731, bankpin_79829730 and 793 more
              cannot be counted, since their supply pins are on no supply net
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst output878/Y 0.3881 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.015881 ns (at least 0), u_bank_nw/ret_beat_data[167] to
              u_tile_port1.head_data[167]_reg/D; 2 of 28684 endpoints miss, by 0.0272 ns in all
         fail hold/func/SS: -0.00174 ns (at least 0), hull0_data[13] to
              u_write_path.u_hull0.fresh_beats[1]_reg/D; 2 of 28648 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL mouflon_pcr (not signed off): 24 passed; failed: grid, ir, slack, electrical

The 796 repeaters that were kept out of timing repair (dont_touch) were
also left out of the ECO stage's final ``global_connect``: their supply
pins are on no net, which fails the grid check and stops the IR analysis.
The 8 repeaters on the test_mode pins, left free, were connected. Setup
misses by 15.9 ps on two paths from the banks' read returns into tile port
1's response heads, hold by 1.7 ps at the slow corner on two hull port 0
inputs, and one output buffer drives 388 ps.

5 Flat timing
=============

.. code-block:: text

   flat func SS: setup WNS -9.3 ps, TNS -68.6 ps, 14 failing; hold WNS 1.1 ps, 0 failing;
        1 pins over their slew limit; external registers at 595.0 ps: setup -9.2 ps, hold 12.6 ps
   flat func FF: hold WNS -15.2 ps, 133 failing; 0 pins over their slew limit;
        external registers at 340.7 ps: hold -15.2 ps
   flat shift SS: hold WNS -3.5 ps, 3 failing; 1 pins over their slew limit
   flat shift FF: PASS (hold 5.2 ps)

   group      dir     top max    top min      setup       hold   worst setup pin (func SS)
   req_tab_*  inp       631.3      176.7       -5.9      117.6   u_bank_nw/req_tab_index[2]
   req_wr_*   inp       453.5      100.5        8.4       88.2   u_bank_sw/req_wr_row[0]
   ret_*      out       560.8       72.0       -9.3      127.9   u_bank_nw/ret_beat_data[167]

Against ``mouflon_pcr_route_sixth`` on the same check: the banks' cell pins
over their slew limit went from 269 to none (the one pin left is the top's
``output878``), the request-table inputs from -16.6 to -5.9 ps and the write
requests from -13.3 to +8.4 ps. The ports did not gain: setup into the
tile and hull clock gates' enables stays at -9.2 ps (their clocks arrive
about 130 ps before the reference register's), and output hold at the
fast corner went from -14.1 to -15.2 ps, since hold repair did not reach
the tile response outputs (it ended with RSZ-0064 in both rounds).

6 What follows from it
======================

* Repeaters kept out of timing repair must be connected to the supplies
  by the stage itself (global_connect leaves dont_touch cells alone), or
  kept out only for the repairs.
* A repair round on the routed database after the ECO stage is needed for
  the few paths that rerouting moves (here 2 setup, 2 hold and one slew
  miss), as a stage of its own.
* The port paths need a change of clocking rather than repair: the clock
  gates whose enables come from the hull and tile ports stand a leaf
  earlier than their registers, and the tile response heads are clocked
  early at the fast corner.
* Scalar bank views with ideal input edges stay optimistic at slow edges;
  views written with a realistic input transition would need both levels
  rebuilt.
