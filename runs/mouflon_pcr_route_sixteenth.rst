=============================================================================
Run mouflon_pcr_route_sixteenth: the top with the repaired ports and refill
=============================================================================

1 Run
=====

Both levels were built from an empty build folder on a new machine. The bank
was built by ``make -f flow/Makefile pcr_bank-handoff`` (4 threads) at commit
16f976c, whose bank RTL, flow and constraints are those of the head of
main, from 06:22 to 08:05. The top was built by ``make -f flow/Makefile THREADS=12
mouflon_pcr-handoff`` in a clone of commit 41c9a26, from 08:33 to 11:17,
and signed off by ``signoff run signoff/mouflon_pcr.toml -j 12 --record``;
the bank by ``signoff run signoff/pcr_bank.toml -j 3``. The own checks ran on
the outputs of those sign-off runs. ``mouflon_pcr_route_sixteenth.png`` beside
this record is the final top.

The top's RTL carries the port repairs of commit 471fd2d (ready outputs gated
with ``rst_n`` and the synchronized core reset, ``ahb_hreadyout`` high in
``hresetn`` with the first access after it served, R beats ahead of their AR
handshake dropped, records cut by ``ENABLE`` 0 completed) and the refill and
fetch-queue changes of commits 5062906 and f8236e0 (the mixed reader: 208
beats in 235 cycles, was 305). With the refill's stream spares the top
synthesized to 52,422 cells, above 1.5 times the planned 34,000, of which
3,788 were BUFx2 from ABC's buffer pass; commit 11f9b11 maps the top without
that pass, to 48,678 cells, and placement's ``repair_design`` buffers the
nets as before. The bank is unchanged, and its build repeats run
``pcr_bank_route_fourteenth`` figure for figure.

The first start of the top stopped after its clock tree stage, which read
-323.0 ps from ``rst_n`` to ``tile0_req_ready``: the reset's input delay
counted from the mean register arrival (476.5 ps), and the bound from
``rst_n``, which ignores clock latency, then held a 290 ps path to 443.8 ps
less those 476.5 ps. Commit 41c9a26 takes the reset inputs' delays from the
clock ports; the top was built again from its placement.

2 Stages
========

Figures at the slow corner from each stage's own report.

========================  ======================  ======================
Stage                     Fifteenth WNS/TNS/hold  Sixteenth WNS/TNS/hold
========================  ======================  ======================
Detailed placement        n/a                     -17.9 / -33.0 / 21.7
Clock tree, repair        9.6 / 0.0 / 9.1         -0.6 / -0.6 / -19.8
Global route, repair      0.3 / 0.0 / 2.4         11.7 / 0.0 / 5.2
ECO, extracted, before    -33.6 / -225.9 / 5.2    -30.2 / -297.6 / -2.0
Fix, extracted, in        -12.9 / -19.5 / 1.9     -6.3 / -6.3 / 1.8
Final, extracted          7.5 / 0.0 / 12.3        7.0 / 0.0 / 13.1
========================  ======================  ======================

The clock tree stage's hold figure is a shift path at the fast corner
(``free_stamp[27]`` into ``free_wait[1]``'s scan input, 60 ps of skew), which
global route repaired. Global route ended with no overflow. The ECO stage put
819 repeaters on 633 bank inputs and 1,933 hold buffers, delayed 48 port
registers on 16 clock nets and 11 clock gates on 9 leaf nets (38 kept), put
4 delay stages at the clock root and changed 8,920 nets. Its setup repair
against the front end's and tiler's registers (inputs +57.2 ps) ended at
-42.7 ps on ``u_fetch_sched.g_reader[1].u_queue.avail[4]``, from
``tile1_req_valid`` through the reader queue's take.

The fix stage resized 18 cells in two rounds of setup repair and routed
every signal net again, ending with no violation.

3 Sign-off
==========

The bank repeats run ``pcr_bank_route_fourteenth`` (``signoff run
signoff/pcr_bank.toml -j 3``, after the new testbench figure was recorded by
``--only bench --record``):

.. code-block:: text

   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=11289 power_mw=41.308 setup_slack_ns=0.000667 hold_slack_ns=0.014403

The top (``signoff run signoff/mouflon_pcr.toml -j 12 --record``, from 11:17):

.. code-block:: text

   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 459 s
   FAIL  electrical   7 of 13 items passed, 545 s
         fail slew/func/SS: 6 pins over; worst gate_se_8616438/A 0.3361 ns (at most 0.32)
         fail slew/func/FF: 8 pins over; worst gate_se_8616438/A 0.3455 ns (at most 0.32)
         (the same in shift mode, and 0.3377 ns at TT)
   PASS  slack        42 of 42 items passed, 550 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  ir           2 of 2 items passed, 957 s
         drop/VDD 1.883 % (at most 2), drop/VSS 1.9437 % (at most 2)
   PASS  rtl          6 of 6 items passed, 1057 s
   PASS  clocks       16 of 16 items passed, 1539 s
         port_skew/func/SS/clk 41.0 ps (at most 44.4 ps); slew/func/TT 57.0 ps (at most 60 ps)
   PASS  drc          3 of 3 items passed, 1691 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=48678 cell_area_um2=11047 wire_length_um=7.9745e+05 power_mw=199.14
            setup_slack_ns=0.006974 hold_slack_ns=0.013089 timed_endpoints=61554
   SIGNOFF FAIL mouflon_pcr (not signed off): 27 passed; failed: electrical; not applicable: lock,
            frozen, antenna, rebuilt, faults, record

Coverage is 1,297 of 1,297 lines and 702 of 702 branches of the top, and
the top's draw catches 30 of 30 and 20 of 20 mutants.

Setup slack is +7.0 ps at the slow corner (``u_bank_nw`` into
``u_tile_port1.head_data[22]``), hold +13.1 ps at the fast corner
(``u_tile_port1.ring_data[2][42]`` into ``u_tile_port1.room[0]``). The path
from ``rst_n`` to ``tile0_req_ready`` meets its bound by 65.4 ps.

The slew misses sit on ``net33155``, which the BUFx24 repeater
``wire33155``, at the end of a chain of slew repeaters, drives to 13 of the
clock-gate copies' scan-enable buffers across the spine. The ECO stage's
electrical repair left no net over its target on that stage's routes; the
fix stage routes every signal net again and repairs no slew. Row
``top_scan_enable_slew`` of ``signoff/pending`` holds it open.

4 Own checks
============

.. code-block:: text

   SCAN PASS (20 chains, 30917 registers, longest 4541); bank: 4 chains, 4305 registers, longest 1077
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   cells mouflon_pcr: 77207 cells (RVT 76136, LVT 1071, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 44.2% of 24992 um2 core outside macros: PASS
   cells pcr_bank: utilization 59.6% of 15883 um2 core: PASS
   clock flat SS: insertion 575.3 ps (limit 595) at u_bank_nw/u_ring.u_pair0_low.u_macro/clk: PASS
   clock flat SS: u_bank_se insertion from its clk pin 303.0 ps (limit 350), pin at 267.9 ps: PASS
   clock flat SS: skew 103.2 ps (limit 100) over 30843 registers and 25 SRAM clock pins,
        472.1 ps at u_fetch_sched.g_reader[0].u_queue.arr_line[5]_reg/CLK to 575.3 ps at
        u_bank_nw/u_ring.u_pair0_low.u_macro/clk: FAIL
   clock flat SS: registers alone 472.1 to 557.3 ps, spread 85.2 ps
   clock flat SS: mean arrival top 516.3 ps, banks 524.0 ps, top minus banks -7.8 ps
   clock flat SS: SRAM clock pins 507.5 to 575.3 ps
   clock bank SS: insertion from clk 310.2 ps (limit 350): PASS
   clock bank SS: skew 68.9 ps (limit 100) over 4305 registers and 6 SRAM clock pins: PASS
   check-clock-bad: rejected as expected (late gate: insertion 1487.9 ps, skew 1015.8 ps;
        late reorder-buffer SRAM: skew 190.4 ps to 662.5 ps at u_refill.u_rob.u_ram/clk)
   flat func SS: setup WNS -5.9 ps, TNS -23.9 ps, 13 failing; hold WNS 31.6 ps; 6 pins over their
        slew limit; external registers at 595.0 ps: setup -5.9 ps, hold 67.5 ps; bank budgets:
        7 pin edges overrun, late margin -56.6 ps (u_bank_nw/ret_beat_data[87]): FAIL (setup, slew, budget)
   flat func FF: setup 171.6 ps, hold 13.1 ps, 8 pins over their slew limit; external registers
        at 343.0 ps: hold 18.6 ps; 129 pin edges before the early budgets, early margin -22.6 ps
        (u_bank_se/req_tab_line[1]): FAIL (slew)
   flat shift SS: hold 15.8 ps, 6 pins over their slew limit: FAIL (slew)
   ir pcr_bank VDD 0.56%, VSS 0.57% (share 1.0%); mouflon_pcr VDD 1.88%, VSS 1.94% (share 2.0%): PASS
   ir VDD both levels: 2.45% (17.1 mV), VSS 2.52% (17.6 mV), limit 3.0%: PASS

   group      dir     top max    top min      setup       hold  untimed     budget  worst setup pin
   req_tab_*  inp       564.7      173.1       22.9      126.3        0       20.3  u_bank_nw/req_tab_valid
   req_wr_*   inp       436.8       96.0       14.4       88.7        0       24.9  u_bank_se/req_wr_row[0]
   req_rd_*   inp       227.4      128.8      151.3       96.9        0       37.0  u_bank_ne/req_rd_row[0]
   req_take*  inp       293.3      110.3       57.8      120.0        0       60.3  u_bank_ne/req_take[0]
   rst_n      inp       434.2      264.5       34.8      308.6        0      -10.2  u_bank_nw/rst_n
   ret_*      out       586.6       63.6       12.9      126.1        8      -56.6  u_bank_nw/ret_beat_data[22]

The slew pins are those of the top's sign-off. Flat setup against the front
end's and tiler's registers improved from -24.0 ps at 33 endpoints (run
``mouflon_pcr_route_fifteenth``) to -5.9 ps at 13: the worst path now runs
from ``tile1_req_valid`` through the reader queue's take into
``u_fetch_sched.g_reader[1].u_queue.avail[4]``, and the others end at clock-gate enables behind
the hull inputs (``_78514__copy11``, -3.2 ps). The bank budget of ``rst_n``
improved from -17.2 to -10.2 ps, and the ``ret_*`` outputs now overrun their
budget by up to 56.6 ps while flat setup on them is met by 12.9 ps: the top
takes more of the cycle after the bank's pins than the bank's constraints
give it, because no stage of the top's flow times those pins against the
budgets.

The skew over every flop and SRAM clock pin is 103.2 ps, from the earliest
top register to the latest ring SRAM clock pin; the check of commit 7798283
takes the SRAMs in, where the check before it judged the registers alone
(85.2 ps here).

5 Before and after
==================

=====================================  ==========================  ==========================
Figure                                 Fifteenth                   Sixteenth
=====================================  ==========================  ==========================
Synthesized cells, top                 49,888                      48,678 (no ABC buffers)
Placed cells, top                      73,655                      77,207
Top setup / hold, sign-off             +7.5 / +12.5 ps             +7.0 / +13.1 ps
Top port skew, SS                      42.8 ps                     41.0 ps
Top power                              198.7 mW                    199.1 mW
Top slew, sign-off                     met                         0.3455 ns at 8 pins (FF)
Flat setup against 595 ps registers    -24.0 ps, 33 endpoints      -5.9 ps, 13 endpoints
Bank budget overruns                   1 (rst_n, 17.2 ps)          7 (ret_* 56.6 ps, rst_n 10.2 ps)
Skew, registers alone                  77.2 ps                     85.2 ps
Skew, registers and SRAM pins          at least 98.5 ps            103.2 ps
Top minus banks, mean arrival          -13.2 ps                    -7.8 ps
Mixed reader, 208 beats                305 cycles                  235 cycles
=====================================  ==========================  ==========================

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The top's flow is not repeatable byte for byte (run
``mouflon_pcr_route_twelfth``), and this build ran at 12 threads where the
release builds before it ran at 8, so it shows one build of this commit. The
lock check is not applicable in a clone without a locked folder beside it;
in the work tree ``signoff lock`` passes. No ECO on the routed database was
tried for the slew misses within this run.
