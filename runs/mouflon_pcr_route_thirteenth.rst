===========================================================================
Run mouflon_pcr_route_thirteenth: top without cell mirroring (trial)
===========================================================================

1 Run
=====

The build is that of run ``mouflon_pcr_route_twelfth`` (commit eb28fec, from
an empty build folder, the bank of run ``pcr_bank_route_tenth``), continued
from its routed database with a trial copy of the top's ECO script, which is
not committed. Its new rule gives each bank pin below the hold margin of
20 ps, on a net that loads bank pins only, a BUFx2 of its own ahead of hold
repair (``insert_buffer -load_pins`` at the pin), in up to four rounds, so
that hold repair meets none of them. The repair stage, the final stage, the
hand-off views, ``signoff run signoff/mouflon_pcr.toml -j 8`` and the own
checks followed (``make signoff-top`` and ``make own-checks``), from 11:17;
the sign-off run ended at 13:54. The top's flow in that build has no ``optimize_mirroring``.
``mouflon_pcr_route_thirteenth.png`` beside this record is the final top.

2 Stages
========

Figures are at the slow corner, from each stage's own report, against run
``mouflon_pcr_route_eleventh``.

========================  ======================  ======================
Stage                     Eleventh WNS/TNS/hold   Thirteenth WNS/TNS/hold
========================  ======================  ======================
Clock tree, repair        5.7 / 0.0 / 4.5         6.4 / 0.0 / 5.7
Global route, repair      6.7 / 0.0 / 5.0         14.9 / 0.0 / 16.3
ECO, extracted, before    -34.2 / -155.0 / 2.1    -50.1 / -652.4 / 10.8
Repair, extracted, in     -16.7 / -38.2 / 6.1     -42.5 / -54.1 / 6.8
Final, extracted          4.8 / 0.0 / 12.4        4.4 / 0.0 / 12.0
========================  ======================  ======================

The ECO stage put 290 buffers ahead of bank pins (277 in a first round and
13 in a second, where a pin was still below the margin), and hold repair then found 1,518 endpoints and inserted 690 hold
buffers, and 9 more after the setup repair that follows it. It changed 7,228
nets and routed every signal net again, with no violation left (49 minutes,
peak 31.7 GB). In the repair stage, setup into the banks with 37 ps of
uncertainty was met, setup was repaired to 10 ps by sizing (the worst endpoint,
``u_tile_port1.head_data[201]_reg``, from -42.5 ps), and six hold buffers went on
four data pins of ``u_write_path.u_hull0``. Its detailed route also ended
with no violation (42 minutes, peak 31.4 GB).

3 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 471 s
         setup/func/SS         +4.4 ps, u_bank_nw/ret_beat_data[231] to u_tile_port1.head_data[231]_reg/D
         output_setup/func/SS  +20.1 ps, u_write_path.u_spill.w_data[193]_reg/QN to axi_wdata[193]
         hold/func/FF          +11.7 ps, ahb_hwdata[1] to u_write_path.u_config.u_ahb.write_data[1]_reg/D
   PASS  clocks       16 of 16 items passed, 1361 s
         port_skew/func/SS/clk 40.1 ps (at most 44.4 ps); slew/func/TT 54.3 ps (at most 60 ps)
   PASS  ir           2 of 2 items passed, 956 s
         drop/VDD 1.88 % (at most 2), drop/VSS 1.94 % (at most 2)
   PASS  coverage     3 of 3 items passed (1262 of 1262 lines, 685 of 685 branches)
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  drc          3 of 3 items passed, 2044 s
   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   figures: synth_cells=49888 cell_area_um2=10570 wire_length_um=7.7771e+05 power_mw=197.97
            setup_slack_ns=0.004436 hold_slack_ns=0.011749 timed_endpoints=59216
   SIGNOFF PASS mouflon_pcr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures against run ``mouflon_pcr_route_eleventh`` are listed below.

=================================  ==========  ===========
Figure                             Eleventh    Thirteenth
=================================  ==========  ===========
Setup, SS (ps)                     +4.3        +4.4
Hold, FF (ps)                      +12.1       +11.7
Clock-pin slew, TT (ps)            56.4        54.3
Port skew, core clock, SS (ps)     30.0        40.1
Cell area (um2)                    10,522      10,570
Power (mW)                         198.2       198.0
=================================  ==========  ===========

The port-register skew at the slow corner rose to 40.1 ps of the 44.4 ps
allowed, at ``u_write_path.u_hull0.entry1[123]_reg``, 40 ps after the mean.
The lock row reads N/A in the clone, which has no locked limits beside it.

4 Flat timing and own checks
============================

.. code-block:: text

   SCAN PASS (20 chains, 30306 registers, longest 4355); bank: 4 chains, 4292 registers
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   flat func SS: setup WNS -10.3 ps, TNS -50.7 ps, 12 failing; hold WNS 26.1 ps, 0 failing;
        0 pins over their slew limit; external registers at 595.0 ps: setup -10.3 ps, hold 51.6 ps;
        bank budgets: 0 pin edges overrun, late margin 29.0 ps (u_bank_se/req_tab_index[5]),
        early margin 36.4 ps (u_bank_se/req_rd_valid): FAIL (setup)

Flat timing fails at the slow corner. Its 12 failing endpoints are paths from
the tile ports, timed from the tiler's registers at 595 ps, into registers
of the fetch scheduler and a clock gate of ``u_tile_port1``. The worst runs
from ``tile0_req_valid`` into ``u_fetch_sched.g_reader[0].u_queue.avail[4]_reg``,
whose clock arrives 459.9 ps after ``clk``, with 445 ps of input delay and
256 ps inside the top: -10.3 ps against +1.5 ps at the least in run
``mouflon_pcr_route_eleventh``. The top's own sign-off counts the port delays
from its reference register near the mean clock arrival and passes. The rise
of the port-register skew to 40.1 ps shows the same spread of the port
registers' clock arrivals.

5 Outcome
=========

The trial is not taken into the flow. The top without mirroring reaches
SIGNOFF PASS, but it fails flat timing against the tiler's registers, where
the committed flow's top of run ``mouflon_pcr_route_eleventh`` passes. The
next step would hold the tile-port registers' clock arrivals nearer the mean
before the ECO stage. The ECO and later stages were run once, so whether they
repeat byte for byte is not known. The remaining own checks of the trial
(flat timing at the fast corner and in shift mode, clock, cells and IR drop)
were left out of this record, and every path through an SRAM is an estimate,
since the SRAM views are typical-only.
