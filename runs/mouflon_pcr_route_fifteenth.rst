=============================================================================
Run mouflon_pcr_route_fifteenth: the top against the dropping-buffer bank
=============================================================================

1 Run
=====

The build of run ``mouflon_pcr_route_fourteenth`` was continued by ``make -j2
signoff THREADS=8 CHECK_THREADS=4`` in a fresh clone of commit 93d96c9, from
19:07 to 21:53, with the build folder of that run. Every stage was judged by
its content stamp: the bank's fix stage ran once more, since the extracted
SPEF that it reads had carried the extraction's date (commit 93d96c9 blanks
it), and gave the same database byte for byte; the bank's final stage and
views were not redone. The top's stages up to detailed routing were those of
run ``mouflon_pcr_route_fourteenth``; its ECO stage, fix stage, final stage
and hand-off views ran here, then the sign-off command at each level and the
own checks. The bank is that of run ``pcr_bank_route_fourteenth`` (RTL of
commit d2127cf, whose write buffer drops a waiting line when its row is
written again). ``mouflon_pcr_route_fifteenth.png`` beside this record is the
final top.

The top's sign-off run failed only its record check, on the testbench figure
``bench_rewrite_hull0_wait_cycles_least`` that ``runs/signoff.csv`` did not
yet hold. ``signoff run signoff/mouflon_pcr.toml --only bench --record``
wrote it (commit 743be50), and the command was run again in full on the same
databases (section 4).

2 Stages
========

Figures at the slow corner from each stage's own report.

========================  =====================  =====================
Stage                     Eleventh WNS/TNS/hold  Fifteenth WNS/TNS/hold
========================  =====================  =====================
Clock tree, repair        5.7 / 0.0 / 4.5        9.6 / 0.0 / 9.1
Global route, repair      6.7 / 0.0 / 5.0        0.3 / 0.0 / 2.4
ECO, extracted, before    -34.2 / -155.0 / 2.1   -33.6 / -225.9 / 5.2
Fix, extracted, in        -16.7 / -38.2 / 6.1    -12.9 / -19.5 / 1.9
Final, extracted          4.8 / 0.0 / 12.4       7.5 / 0.0 / 12.3
========================  =====================  =====================

The ECO stage inserted 265 hold buffers, put 797 repeaters on 633 bank
inputs, delayed 70 port registers on 11 clock nets and 24 clock gates on 14
leaf nets (35 kept), and changed 8,241 nets. Its setup repair against the
front end's and tiler's registers ended at -49.2 ps on ``_81497__copy14/ENA``
on its own model of those registers (section 6). The fix stage inserted 3 hold
buffers, changed 19 nets and routed every signal net again; detailed routing
ended with no violation (42 minutes, peak 32.1 GB).

3 Sign-off, make signoff
========================

.. code-block:: text

   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        42 of 42 items passed, 352 s
         setup/func/SS         +7.5 ps, u_bank_nw/ret_beat_data[194] to u_tile_port1.head_data[194]_reg/D
         output_setup/func/SS  +22.6 ps, u_write_path.u_spill.w_data[127]_reg/QN to axi_wdata[127]
         hold/func/FF          +12.5 ps, hull0_valid to u_write_path.u_hull0.fresh_reg/D
   PASS  clocks       16 of 16 items passed, 1145 s
         port_skew/func/SS/clk 42.8 ps (at most 44.4 ps); slew/func/TT 54.1 ps (at most 60 ps)
   PASS  ir           2 of 2 items passed, 827 s
         drop/VDD 1.88 % (at most 2), drop/VSS 1.94 % (at most 2)
   PASS  coverage     3 of 3 items passed (1269 of 1269 lines, 687 of 687 branches)
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       21 of 22 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
               bench_rewrite_hull0_wait_cycles_least
   figures: synth_cells=49888 placed_cells=73655 cell_area_um2=10578 wire_length_um=7.8684e+05
            power_mw=198.73 setup_slack_ns=0.007507 hold_slack_ns=0.012538 timed_endpoints=59210
   SIGNOFF FAIL mouflon_pcr (not signed off): 28 passed; failed: record; not applicable: lock,
            frozen, antenna, rebuilt, faults

4 Sign-off, recorded figure
===========================

After the figure was recorded, ``signoff run signoff/mouflon_pcr.toml -j 4``
ran again in the clone, brought to commit 743be50, on the same databases
and views, from 21:42 to 22:40. Every figure equals that of section 3 (only
the RTL simulation's run time differs).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 2480 s
   PASS  drc          3 of 3 items passed, 3459 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mouflon_pcr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

5 Own checks
============

.. code-block:: text

   SCAN PASS (20 chains, 30358 registers, longest 4355); bank: 4 chains, 4305 registers
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 575.3 ps (limit 595) at u_bank_nw/u_ring.u_pair0_low.u_macro/clk: PASS
   clock flat SS: u_bank_se insertion from its clk pin 300.8 ps (limit 350), pin at 262.6 ps: PASS
   clock flat SS: skew 77.2 ps (limit 100) over 30285 registers, 476.8 to 554.0 ps: PASS
   clock flat SS: mean arrival top 508.5 ps, banks 521.8 ps, top minus banks -13.2 ps
   clock bank SS: insertion from clk 310.2 ps (limit 350) at u_ring.u_pair0_low.u_macro/clk: PASS
   cells mouflon_pcr: 73655 cells (RVT 72772, LVT 883, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 42.3% of 24992 um2 core outside macros: PASS
   cells pcr_bank: utilization 59.6% of 15883 um2 core: PASS
   ir pcr_bank VDD 0.56%, VSS 0.57% (share 1.0%); mouflon_pcr VDD 1.88%, VSS 1.94% (share 2.0%): PASS
   ir VDD both levels: 2.45% (17.1 mV), VSS 2.52% (17.6 mV), limit 3.0%: PASS
   flat func SS: setup WNS -24.0 ps, TNS -275.6 ps, 33 failing; hold WNS 21.5 ps; external
        registers at 595.0 ps: setup -24.0 ps, hold 53.6 ps; bank budgets: 1 pin edge overrun,
        late margin -17.2 ps (u_bank_se/rst_n): FAIL (setup, budget)
   flat func FF: setup 162.2 ps, hold 9.6 ps; 235 pin edges before the early budgets, early
        margin -30.9 ps (u_bank_se/req_tab_count[4]): PASS
   flat shift SS: hold 13.6 ps: PASS
   flat shift FF: hold 4.9 ps: PASS

   group      dir     top max    top min      setup       hold  untimed     budget  worst setup pin
   req_tab_*  inp       581.0      175.5       27.0      120.9        0       25.6  u_bank_sw/req_tab_index[0]
   req_wr_*   inp       434.3      104.7       25.7       77.9        0       28.3  u_bank_sw/req_wr_row[0]
   req_rd_*   inp       285.8      126.6      116.5       96.7        0       50.1  u_bank_ne/req_rd_row[1]
   req_take*  inp       268.0      129.3      105.3      145.5        0       79.3  u_bank_nw/req_take[0]
   rst_n      inp       441.2      328.2       17.7      352.6        0      -17.2  u_bank_se/rst_n
   ret_*      out       554.8       76.3       10.5      126.7        8       16.5  u_bank_nw/ret_beat_data[194]

Every own check passed but flat timing at the slow corner in func mode, which
fails twice (section 6). The clock check's insertion from ``clk`` (575.3 ps)
and the bank's own insertion (310.2 ps) are lower than in run
``mouflon_pcr_route_eleventh`` (583.0 and 329.6 ps), since the bank of run
``pcr_bank_route_fourteenth`` has a faster tree than that of run
``pcr_bank_route_ninth``.

6 Flat timing misses
====================

Setup against the front end's and tiler's registers. The 33 failing
endpoints are the enables of clock gates behind the hull and tile inputs,
the worst ``_81497__copy14/ENA`` from ``hull1_valid``:

.. code-block:: text

   595.0  595.0   clock network delay (ideal)      external register
   400.0  995.0 ^ input external delay
    10.0 1005.0 ^ hull1_valid (in)
   ...             NAND2x2, NOR2x2 and five buffers, all LVT
     1.6 1247.3 ^ _81497__copy14/ENA (ICGx4_ASAP7_75t_R)
          1314.9 ^ _81497__copy14/CLK              426.1 ps after the clk edge
   -27.0 1287.9   clock uncertainty
   -64.6 1223.3   library setup time
         -24.0   slack (VIOLATED)

The clock tree of the top is balanced to the banks' mean register arrival.
With the faster bank tree, the top's registers stand earlier than in run
``mouflon_pcr_route_eleventh`` (at the ECO stage, the port registers' mean
513.6 ps against 536.7 ps, and the reference register of the port budgets
546.7 ps against 568.3 ps), while the front end's and tiler's registers stay at 595 ps,
so the ECO stage's budgets for the hull and tile inputs rose from +36.7 to
+58.3 ps. That stage's full setup repair (sizing, buffering, cloning) ended at
-49.2 ps on this gate against those budgets, and it delayed the clock of 24
such gates but kept 35, where a port register behind the gate would have come
more than 30 ps after the port registers' mean (sign-off holds them within
44.4 ps; this run's port skew is 42.8 ps). The fix stage times these paths
against the constraints only, whose port budgets count from the top's own
registers, so it saw no miss there.

The bank budget. ``u_bank_se/rst_n`` arrives 441.2 ps after the bank's mean
register clock, 17.2 ps after its late budget of 424 ps. The path from the
reset synchronizer runs through a slow buffer tree (``place10610``, BUFx5,
88.6 ps at a 122.8 ps slew; ``place10609``, BUFx3, 81.2 ps with 12 loads;
``place10608``, BUFx3, 108.1 ps), and the bank's timing model gives it 30.6 ps
of setup slack at the top, so no stage repaired it: the flow holds the
partition inputs to the bank's timing model, and only the own flat check
holds them to the budgets.

Neither miss is a miss of the top alone (sign-off passes), and the banks meet
their own timing on the flat paths (``rst_n``: +17.7 ps of setup slack inside
the bank). Both are open in ``signoff/pending`` (``flat_external_registers``,
``flat_bank_budget_rst_n``). Closing them needs the top's tree later against
the banks (the insertion from ``clk`` has 19.7 ps of room to its 595 ps
limit), or the gates' clocks delayed within the port-skew limit, and the
partition inputs' budgets timed in the flow's repairs.

7 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The top's flow is not repeatable byte for byte (run
``mouflon_pcr_route_eleventh``, section 2), so this run shows one build of
this commit. The lock check is not applicable in a clone without a locked
folder beside it; in the work tree ``signoff lock`` passes.
