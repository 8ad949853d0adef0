===========================================================================
Run mouflon_pcr_route_eleventh: release build from an empty build folder
===========================================================================

1 Run
=====

Both levels were built by ``make -j2 signoff THREADS=8 CHECK_THREADS=4`` in a
fresh clone of commit cffb4b8 with an empty build folder, from 03:25 to 07:55:
the bank (run ``pcr_bank_route_ninth``, its own record), then the top from
its synthesis to its hand-off views, the sign-off command at each level and
the own checks. The flow's inputs are those of the head of main, commit
8915597, whose changes since cffb4b8 touch only the testbenches, the proofs,
the sign-off configuration and the documents; the clone was brought to
8915597 before the top's sign-off run started, so that run and the own
checks read the new testbench steps. The sign-off run was ``signoff run
signoff/mouflon_pcr.toml -j 8``. ``mouflon_pcr_route_eleventh.png`` beside
this record is the final top.

2 Repeatability
===============

The top repeats run ``mouflon_pcr_route_tenth`` from synthesis through the
clock tree's build: the synthesized netlist, the floorplan, grid, scan, placed
and tree databases and their reports are the same byte for byte. After the
tree's timing repair, ``optimize_mirroring`` flipped three cells
(``clkbuf_trunk_3_4``, ``hold25883``, ``hold27124``) the other way than in run
``mouflon_pcr_route_tenth``, although the stage's reports are the same. Every
later stage therefore differs slightly. The mirroring optimization of the
installed OpenROAD is not deterministic (OpenROAD pull request "dpl: make
optimize_mirroring deterministic"). The bank's flow, which calls the same
command, repeated exactly.

3 Stages
========

Figures are at the slow corner, from each stage's own report, against run
``mouflon_pcr_route_tenth``.

========================  ======================  ======================
Stage                     Tenth WNS/TNS/hold      Eleventh WNS/TNS/hold
========================  ======================  ======================
Clock tree, repair        5.7 / 0.0 / 4.5         5.7 / 0.0 / 4.5
Global route, before      -7.8 / -58.7 / -91.2    -7.4 / -63.7 / -91.2
Global route, repair      6.1 / 0.0 / 5.0         6.7 / 0.0 / 5.0
ECO, extracted, before    -52.4 / -389.8 / 3.2    -34.2 / -155.0 / 2.1
Repair, extracted, in     2.3 / 0.0 / 6.3         -16.7 / -38.2 / 6.1
Final, extracted          5.3 / 0.0 / 12.6        4.8 / 0.0 / 12.4
========================  ======================  ======================

The ECO stage inserted 1,113 hold buffers (595 before) and changed 5,799
nets. In the repair stage one bank input was below zero with the 37 ps of
uncertainty (``u_bank_se/req_wr_row[0]``, -8.2 ps), setup was repaired to
10 ps by sizing, and four hold buffers went on the data pins of
``u_write_path.u_hull1``. Detailed routing of every stage ended with no
violation (the repair stage's in 38 minutes, peak 32.0 GB).

4 Sign-off
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 402 s
         setup/func/SS         +8.8 ps, u_bank_nw/ret_beat_data[156] to u_tile_port1.head_data[156]_reg/D
         output_setup/func/SS  +4.3 ps, u_write_path.u_spill.w_data[194]_reg/QN to axi_wdata[194]
         hold/func/FF          +12.1 ps, ahb_hwdata[1] to u_write_path.u_config.u_ahb.write_data[1]_reg/D
   PASS  clocks       16 of 16 items passed, 1207 s
         port_skew/func/SS/clk 30.0 ps (at most 44.4 ps); slew/func/TT 56.4 ps (at most 60 ps)
   PASS  ir           2 of 2 items passed, 760 s
         drop/VDD 1.88 % (at most 2), drop/VSS 1.94 % (at most 2)
   PASS  coverage     3 of 3 items passed (1262 of 1262 lines, 685 of 685 branches)
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   figures: synth_cells=49888 placed_cells=72928 cell_area_um2=10522 wire_length_um=7.8554e+05
            power_mw=198.19 setup_slack_ns=0.004268 hold_slack_ns=0.012084 timed_endpoints=59216
   SIGNOFF PASS mouflon_pcr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures against run ``mouflon_pcr_route_tenth`` are listed below. The
record check holds the main figures within 2% of the recorded ones, so the
recorded rows were kept.

=================================  ==========  ==========
Figure                             Tenth       Eleventh
=================================  ==========  ==========
Setup, SS (ps)                     +5.3        +4.3
Hold, FF (ps)                      +12.4       +12.1
Clock-pin slew, TT (ps)            59.3        56.4
Port skew, core clock, SS (ps)     41.2        30.0
Branches reached                   99.85%      100%
Cell area (um2)                    10,527      10,522
Power (mW)                         198.2       198.2
=================================  ==========  ==========

The lock check is not applicable in the clone, which has no locked folder
beside it; in the work tree ``signoff lock`` passes.

5 Flat timing
=============

.. code-block:: text

   flat func SS: setup WNS 1.5 ps, TNS 0.0 ps, 0 failing; hold WNS 16.3 ps, 0 failing;
        0 pins over their slew limit; external registers at 595.0 ps: setup 1.5 ps, hold 53.1 ps;
        bank budgets: 0 pin edges overrun, late margin 15.5 ps (u_bank_sw/req_wr_data[39]),
        early margin 38.9 ps (u_bank_nw/req_wr_row[0]): PASS
   flat func FF: setup WNS 167.6 ps, 0 failing; hold WNS 7.5 ps, 0 failing; 0 pins over their
        slew limit; external registers at 340.3 ps: setup 167.6 ps, hold 7.5 ps; bank budgets:
        149 pin edges overrun, late margin 200.5 ps, early margin -28.7 ps
        (u_bank_sw/req_tab_line[6]): PASS
   flat shift SS: hold WNS 8.4 ps, 0 failing; 0 pins over their slew limit; bank budgets:
        0 pin edges overrun: PASS
   flat shift FF: hold WNS 2.3 ps, 0 failing; 0 pins over their slew limit; bank budgets:
        149 pin edges overrun, early margin -28.7 ps: PASS

   group      dir     top max    top min      setup       hold  untimed     budget  worst setup pin
   req_tab_*  inp       648.4      165.2       20.3      114.5        0       17.5  u_bank_se/req_tab_index[1]
   req_wr_*   inp       464.5       88.9       18.6       95.1        0       15.5  u_bank_se/req_wr_row[0]
   req_rd_*   inp       309.4      116.7      105.9       95.6        0       45.6  u_bank_ne/req_rd_row[1]
   req_take*  inp       283.2      153.9       79.8      145.3        0       71.8  u_bank_ne/req_take[1]
   rst_n      inp       401.2      310.1       43.6      438.8        0       22.8  u_bank_nw/rst_n
   ret_*      out       562.5       65.7       14.0      129.0        8       37.5  u_bank_nw/ret_beat_data[201]

Flat timing passes in both modes at both corners, and no bank pin lies
outside its budget at the slow corner. Its least setup slack, +1.5 ps against
the front end's and tiler's registers at 595 ps, is 2.8 ps below the
command's +4.3 ps on the top alone (+4.3 ps in run
``mouflon_pcr_route_tenth``), and its fast-corner shift hold, +2.3 ps, is the
least margin of this run. At the fast corner the top's signals again come
before the budgets' early edges, by up to 28.7 ps at 149 pin edges, where
flat timing meets hold in place. The eight untimed bank pins are the banks'
``ret_beat_valid`` and ``ret_beat_reader``, which the top's RTL leaves
unread.

6 Own checks
============

.. code-block:: text

   SCAN PASS (20 chains, 30306 registers, longest 4355); bank: 4 chains, 4292 registers
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 583.0 ps (limit 595) at u_bank_nw/u_ring.u_pair0_high.u_macro/clk: PASS
   clock flat SS: u_bank_sw insertion from its clk pin 322.4 ps (limit 350), pin at 249.2 ps: PASS
   clock flat SS: skew 65.7 ps (limit 100) over 30233 registers, 495.4 to 561.1 ps: PASS
   clock flat SS: mean arrival top 527.1 ps, banks 524.3 ps, top minus banks 2.8 ps
   clock bank SS: insertion from clk 329.6 ps (limit 350) at u_ring.u_pair0_high.u_macro/clk: PASS
   cells mouflon_pcr: 72928 cells (RVT 71877, LVT 1051, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 42.1% of 24992 um2 core outside macros: PASS
   cells pcr_bank: utilization 59.3% of 15883 um2 core: PASS
   ir VDD both levels: 2.61% (18.3 mV), limit 3.0%: PASS
   ir VSS both levels: 2.68% (18.8 mV), limit 3.0%: PASS

7 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The top's flow is not repeatable byte for byte, as section 2
says; the run shows how far two builds of one commit lie apart, not a bound.
