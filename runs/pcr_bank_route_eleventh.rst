=============================================================================
Run pcr_bank_route_eleventh: dropping write buffer, fast-corner early budgets
=============================================================================

1 Run
=====

The bank was built from its RTL to its routed database by ``make -j2 signoff
THREADS=8 CHECK_THREADS=4`` at commit d2127cf with an empty build folder, from
15:10 to 15:49. Against run ``pcr_bank_route_tenth`` two things changed. The
write buffer drops a waiting line when its row is written again (specification,
bank request and return buses section), and the bank's early input budgets were
lowered to 60 ps (table port), 40 ps (write data) and 30 ps (other inputs), the
set that the budgets document, section 5, found to cover the fast corner's
arrivals. The build was stopped after the final stage, before its views and
sign-off, because it misses setup. ``pcr_bank_route_eleventh.png`` beside this
record is the final bank.

2 Result
========

The final stage reports setup -7.5 ps (TNS -21.3 ps) and hold +15.3 ps. The
five worst paths start at ``req_wr_row[0]`` and ``req_wr_valid`` and end at the
address pins of ring SRAM pair 0, through the pair's address multiplexer.

.. code-block:: text

   Startpoint: req_wr_row[0] (input port clocked by clk)
   Endpoint: u_ring.u_pair0_high.u_macro
        355.0  642.9 ^ input external delay
         86.1  990.0 v _14156_/Y (AO21x2_ASAP7_75t_R)
         87.6 1077.7 v place2038/Y (BUFx6f_ASAP7_75t_R)
          2.3 1080.0 v u_ring.u_pair0_high.u_macro/addr_in[2] (fakeram_256x128)
                -7.5   slack (VIOLATED)

The hold repair after the clock tree inserted 5,634 buffers, against 5,164 in
run ``pcr_bank_route_tenth``. The lower early budgets leave the inputs less hold
slack, and the ring inputs reach SRAM pins that need 50 ps of hold. Where the
470 further buffers sit was not counted. Setup repair then
ended at +5.7 ps after the tree (+12.1 ps before), +3.5 ps at global route
(+15.2 ps) and +10.5 ps before the ECO's detailed route (+15.6 ps), and the
routed parasitics took the rest.

==================  ==================  ===========================  ============================
Stage               Figure              ``pcr_bank_route_tenth``     ``pcr_bank_route_eleventh``
==================  ==================  ===========================  ============================
Synthesis           cells               11,255                       11,295
Clock tree          setup, hold (ps)    +14.1, +12.3                 +4.9, +16.5
Global route        setup, hold (ps)    +5.9, +12.4                  -11.7, +12.1
ECO, rerouted       setup, hold (ps)    +14.3, +13.7                 -7.5, +15.3
==================  ==================  ===========================  ============================

Two builds of the same session came before this one and were stopped. At
commit a03bb71 the buffer compared its slots with the incoming write's row,
and the final stage missed setup by 2.8 ps from ``req_wr_row[3]`` through that
compare into ``u_ring.hit_quarter[11]_reg``. At commit 9e997a2, with the hit
term taken from the read-against-write compare, the same compare still fed the
next valid bits, and the clock tree stage missed setup by 26.5 ps from
``req_wr_row[7]`` into ``u_ring.ret_wbuf_full_reg``. Commit d2127cf compares
the slots with the write as registered in the bank, so no input reaches the
compare, and none of the worst paths of this run passes through it.

3 Outcome
=========

The early budgets went back to 100 ps and 50 ps (commit 2a28dca), and run
``pcr_bank_route_twelfth`` builds the dropping buffer with them. The
fast-corner budgets stay open (``bank_early_budget_fast`` in
``signoff/pending``): closing them needs room on the ring SRAMs' input paths,
where the hold buffers that they call for sit.

4 Not checked
=============

The views, the sign-off run and the own checks were not made for this
database. Every path through an SRAM is an estimate, since the SRAM views are
typical-only.
