==========================================================================
Run pcr_bank_route_thirteenth: second setup repair after hold in the ECO
==========================================================================

1 Run
=====

The build of run ``pcr_bank_route_twelfth`` was continued from its routed
database at commit 1294fc0 by ``make -j2 signoff THREADS=8
CHECK_THREADS=4``, from 16:27 to 16:42. That commit makes the bank's ECO
stage repair setup once more after its hold repair, to 35 ps and keeping
every hold buffer, as the top's ECO stage does, and then hold again. Only the
ECO and final stages ran. ``pcr_bank_route_thirteenth.png`` beside this record
is the final bank.

2 Result
========

The second setup repair ended at +10.9 ps on the estimated wires, with 49
endpoints below its 35 ps margin, and hold took four more buffers. After the
reroute the final stage reports setup -43.2 ps (TNS -410.0 ps) and hold
+15.0 ps. The worst paths end at the data pins of ring SRAM pair 0, from
``req_wr_valid`` through the write data multiplexer's select, and the last
cell ahead of each pin is a hold buffer.

.. code-block:: text

   Startpoint: req_wr_valid (input port clocked by clk)
   Endpoint: u_ring.u_pair0_low.u_macro
        355.0  644.8 ^ input external delay
         88.0  840.9 ^ clone9509/Y (BUFx8_ASAP7_75t_R)
         31.5 1051.4 v hold9091/Y (BUFx2_ASAP7_75t_R)
         59.7 1140.3 v hold9092/Y (BUFx2_ASAP7_75t_R)
          5.5 1145.8 v u_ring.u_pair0_low.u_macro/wd_in[112] (fakeram_256x128)
               -43.2   slack (VIOLATED)

=====================  ===========================  ============================
Figure                 ``pcr_bank_route_twelfth``   ``pcr_bank_route_thirteenth``
=====================  ===========================  ============================
Setup, final (ps)      -14.8                        -43.2
TNS, final (ps)        -25.7                        -410.0
Hold, final (ps)       +15.3                        +15.0
=====================  ===========================  ============================

The repair cannot see the hold buffers' wires before they are routed. The
worst path passes a clone that the repair made on the select
(``clone9509``).

3 Outcome
=========

Commit 7324d53 takes the second repair out of the bank's ECO stage again and
gives the bank the top's fix stage instead, which repairs setup by sizing only
on the ECO stage's extracted wires (``flow/scripts/fix_pcr_bank.tcl``).

4 Not checked
=============

The views, the sign-off run and the own checks were not made for this final
database.
