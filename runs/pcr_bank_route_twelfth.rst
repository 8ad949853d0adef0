==========================================================================
Run pcr_bank_route_twelfth: dropping write buffer, hold buffers on data
==========================================================================

1 Run
=====

The bank was built from its RTL to its routed database by ``make -j2 signoff
THREADS=8 CHECK_THREADS=4`` at commit 2a28dca with an empty build folder, from
15:50 to 16:27. Its RTL is that of run ``pcr_bank_route_eleventh`` (commit
d2127cf, whose write buffer drops a waiting line when its row is written
again), and its constraints are those of run ``pcr_bank_route_tenth``, with
early input budgets of 100 and 50 ps. The build was stopped after the final
stage, before its views and sign-off, because it misses setup.
``pcr_bank_route_twelfth.png`` beside this record is the final bank.

2 Result
========

The final stage reports setup -14.8 ps (TNS -25.7 ps) and hold +15.3 ps. The
two worst paths end at the data and address pins of ring SRAM pair 0. The
worst comes from ``req_wr_data[117]`` through five hold buffers.

.. code-block:: text

   Startpoint: req_wr_data[117] (input port clocked by clk)
   Endpoint: u_ring.u_pair0_low.u_macro
        480.0  769.5 v input external delay
         41.3  819.1 v hold8975/Y (BUFx2_ASAP7_75t_R)
         42.8  861.8 v hold8206/Y (BUFx2_ASAP7_75t_R)
         43.6  905.5 v hold8976/Y (BUFx2_ASAP7_75t_R)
         31.5 1016.3 v hold8977/Y (BUFx2_ASAP7_75t_R)
         62.2 1109.5 v hold8978/Y (BUFx2_ASAP7_75t_R)
          5.9 1115.4 v u_ring.u_pair0_low.u_macro/wd_in[117] (fakeram_256x128)
               -14.8   slack (VIOLATED)

The ECO stage's setup repair on the extracted wires ended at +7.1 ps with two
endpoints below its 15 ps margin, at the SRAMs' address pins. Its hold repair
then inserted 581 buffers, against 352 in run ``pcr_bank_route_tenth``, and
the bank's ECO stage, unlike the top's, did not repair setup again after
them.

==================  ==================  ===========================  ============================
Stage               Figure              ``pcr_bank_route_tenth``     ``pcr_bank_route_twelfth``
==================  ==================  ===========================  ============================
Synthesis           cells               11,255                       11,295
Clock tree          setup, hold (ps)    +14.1, +12.3                 +4.9, +13.0
Global route        setup, hold (ps)    +5.9, +12.4                  +4.2, +9.8
ECO, before repair  setup, hold (ps)    -3.9, +7.1                   -13.8, -1.7
ECO, rerouted       setup, hold (ps)    +14.3, +13.7                 -14.8, +15.3
==================  ==================  ===========================  ============================

Global routing had no overflow, and the ECO's detailed route ended with no
violation.

3 Outcome
=========

Commit 1294fc0 gives the bank's ECO stage the top's second setup repair after
hold, to 35 ps, keeping every hold buffer (``flow/scripts/eco_pcr_bank.tcl``).
Run ``pcr_bank_route_thirteenth`` continues this build from its routed
database with it and ends worse, at -43.2 ps. Commit 7324d53 takes that repair
out again and adds the fix stage, which sizes cells on the ECO stage's
extracted wires, and run ``pcr_bank_route_fourteenth`` continues this build
with it.

4 Not checked
=============

The views, the sign-off run and the own checks were not made for this final
database. Every path through an SRAM is an estimate, since the SRAM views are
typical-only.
