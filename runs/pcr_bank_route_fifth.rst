=========================================================================
Run pcr_bank_route_fifth: early clock-gate enables, ring SRAMs 60 ps late
=========================================================================

1 Run
=====

The bank was built from synthesis to GDS and its views with
``make signoff-bank THREADS=8`` in a clean clone of commit f1d59f1 with an
empty build folder, and signed off with ``signoff run signoff/pcr_bank.toml``
in the same command. The top was not laid out against this bank: the run
showed the flow bug that commit dcefd96 mends (section 5), and the bank was
built again from the clock tree as ``pcr_bank_route_sixth``.
``pcr_bank_route_fifth.png`` beside this record is this run's final bank.

2 Changes and their reasons
===========================

* The write-buffer slots take the write inputs whenever free, so their clock
  gates' enables come from ``buffer_valid`` alone (RTL). With the ring SRAMs
  clocked 60 ps late (``pcr_bank_sram_late``), ``req_wr_valid`` missed those
  gates' setup by 8.5 ps.
* The read-return entries are written by every arriving beat and counted only
  by ``push`` (RTL). ``req_take`` missed their gates' setup by 5.5 ps in
  ``pcr_bank_sram_late``.
* The ring SRAMs are clocked 60 ps after the mean register arrival, in place
  of 40 ps: at 40 ps their address and data inputs missed by 21.0 ps
  (``pcr_bank_route_fourth``).
* Setup is repaired to a margin of 15 ps, since the flow's own slack had been
  17 ps better than sign-off's.

3 Stages
========

Figures are at the slow corner, from each stage's own report. Cells include
fillers from global route on. The figures after the tree count the port
delays from a reference register that the constraints picked on unloaded
wires (section 5), so they misstate every port path.

========================  ========  ========  =========  =======
Stage                     WNS (ps)  TNS (ps)  Hold (ps)  Cells
========================  ========  ========  =========  =======
Detailed placement        -0.3      -0.5      58.2       15,450
Clock tree, built         -41.2     -1,682.2  -45.7      15,993
Clock tree, repair        8.9       0.0       13.5       22,825
Global route, repair      -13.3     -24.0     13.2       214,567
ECO, extracted, before    -38.2     -1,281.8  6.3        214,567
Final, extracted          -53.8     -4,029.7  17.3       213,935
========================  ========  ========  =========  =======

Detailed route took 12 minutes on 8 threads (11.0 GB at its peak) and left
no marker. The ECO stage resized 73 cells, cloned 22 and inserted 308 hold
buffers.

4 Sign-off
==========

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.009211 ns (at least 0), req_wr_row[0] to u_ring.u_pair0_high.u_macro/wd_in[81];
              5 of 9503 endpoints miss, by 0.03105 ns in all
   FAIL  record       synth_cells: 11255, recorded as 11502
   PASS  design, size, structure, placement, grid, bench, equiv, crossings, lvs, rtl, routing, macros,
         electrical, parasitics, corners, coverage, power, drc, gatesim, ir, exceptions, constrained,
         clocks, sdc, mutants
   figures: synth_cells=11255 cell_area_um2=3153.0 wire_length_um=1.7094e+05 power_mw=41.31
            setup_slack_ns=-0.009211 hold_slack_ns=0.010376 clock_slew_ps=49.97 port_skew_ns=0.04191
   SIGNOFF FAIL pcr_bank (not signed off): 25 passed; failed: record; open: slack

The record check failed on the new cell count, since the run was not
recorded. Setup misses by 9.2 ps at five data inputs of the ring SRAM
``u_pair0_high``, whose paths from ``req_wr_row[0]`` carry three hold
buffers each (the SRAMs' 50 ps hold) and a select buffer of 107 ps. The
static drop is 0.60% on VDD and 0.59% on VSS, the clock slew peaks at
50.0 ps and the port skew at 41.9 ps. The bank alone, in the own clock check,
reached 332.4 ps from its clock pin at ``u_pair0_low`` (limit 350 ps), with
81.3 ps of skew over its registers.

5 The flow's slack against sign-off's
=====================================

The flow's final report read -53.8 ps, sign-off -9.2 ps. The port delays
count from the register nearest the mean clock arrival, which the
constraints pick when they are read (the sign-off command's helper), and the
flow's stages after the tree read them in a fresh session, before any
parasitics. They picked ``u_return.u_rrq_1.entry[1].data[175]_reg``, whose
extracted arrival is 347.4 ps, where the mean of the extracted arrivals is
280.6 ps: every input path was timed 67 ps late and every output path 67 ps
early, and the ECO stage repaired the wrong paths. With the constraints read
again after the extracted parasitics, the same final database read -8.7 ps in
the flow (a probe session), within 0.5 ps of sign-off's. Commit dcefd96
reads the constraints again after the parasitics in the tree, global-route,
ECO and final stages.

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The mutant draws are those of the RTL of commit f1d59f1
(29 of 30, one set aside by the command, and 18 of 20).
