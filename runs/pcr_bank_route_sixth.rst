==========================================================================
Run pcr_bank_route_sixth: constraints read on loaded wires, tree balanced
==========================================================================

1 Run
=====

The bank was built from the clock tree to GDS and its views with
``make signoff-bank THREADS=8`` in the clean clone of ``pcr_bank_route_fifth``,
at commit 6603689, whose later commits change no input of the bank's stages.
Its stages up to detailed placement are those of ``pcr_bank_route_fifth``,
whose inputs they share. The first sign-off run failed only on the pending row
of setup, under which nothing failed any more, and on the record; the row was
removed and the run repeated with ``signoff run signoff/pcr_bank.toml
--record``. ``pcr_bank_routed.png`` beside this record is the final bank. The
top run ``mouflon_pcr_route_fourth`` is laid out against this bank's views.

2 Changes and their reasons
===========================

* The constraints are read again once each stage's parasitics are there
  (commit dcefd96). The port delays count from the register nearest the mean
  clock arrival, which the constraints pick as they are read; in the stages'
  fresh sessions they picked it on unloaded wires, 67 ps after the extracted
  mean in ``pcr_bank_route_fifth``, so the flow repaired the wrong paths.
* One round of delay buffers brings the free registers and the early gate
  copies up to the register mean (commit 6603689); here it gave the free
  registers one buffer. The hold repair at the tree may add buffers up to 60%
  of the cells: at commit dcefd96 it stopped at 6,400 (RSZ-0060).

3 Stages
========

Figures are at the slow corner, from each stage's own report. Cells include
fillers from global route on.

========================  ========  ========  =========  =======
Stage                     WNS (ps)  TNS (ps)  Hold (ps)  Cells
========================  ========  ========  =========  =======
Detailed placement        -0.3      -0.5      58.2       15,450
Clock tree, built         -20.7     -825.3    -39.4      15,994
Clock tree, repair        -4.6      -8.7      17.5       22,864
Global route, repair      7.8       0.0       14.6       214,633
ECO, extracted, before    1.1       0.0       -6.9       214,633
Final, extracted          4.4       0.0       15.3       213,668
========================  ========  ========  =========  =======

The hold repair at the tree inserted 6,868 buffers, most of them on scan
paths, and 261 more at global route. Detailed route took 13 minutes on
8 threads and the ECO stage's route 12 minutes (11.3 GB at its peak); neither
left a marker. The ECO stage resized 11 cells and inserted 22 hold buffers.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        37 of 37 items passed
   PASS  design, size, structure, placement, grid, bench, equiv, crossings, lvs, rtl, routing, macros,
         electrical, parasitics, corners, coverage, power, drc, gatesim, ir, exceptions, constrained,
         clocks, sdc, mutants
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=11255 cell_area_um2=3176.0 wire_length_um=1.7087e+05 power_mw=41.226
            setup_slack_ns=0.004376 hold_slack_ns=0.015574 clock_slew_ps=50.08 port_skew_ns=0.03203
   SIGNOFF PASS pcr_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup has 4.4 ps to spare at the slow corner, hold 15.6 ps at the fast one
and 33.3 ps at the slow one. The flow's final report read the same 4.4 ps.
The static drop is 0.57% on VDD and 0.53% on VSS (limit 1%), the clock slew
peaks at 50.1 ps (limit 60 ps), and the port skew is 32.0 ps (limit 44.4 ps).
The mutant draws catch 29 of 30, with one more proved equivalent by the
command (the third write-buffer slot's take), and 18 of 20. Coverage is 100%
of lines and 98.5% of branches of the bank; the branch left is the buffer-hit
side of the return multiplexer (verification plan, section 5).

5 Own checks
============

The clock check of the bank alone (``make check-clock`` with the bank's
sessions) read:

.. code-block:: text

   clock bank SS: insertion from clk 366.2 ps (limit 350) at u_ring.u_pair1_high.u_macro/clk: FAIL
   clock bank SS: skew 50.8 ps (limit 100) over 4292 registers, 261.6 to 312.4 ps: PASS
   clock bank SS: SRAM clock pins 265.9 to 366.2 ps

The ring SRAMs miss the partition's insertion limit by 16.2 ps. Their clocks
are hung 60 ps after the mean register arrival as the tree stage estimates
it (312.7 ps), but that estimate stands 34 ps above the extracted mean
(278.7 ps), and the SRAMs' own estimate did not move with it, so they came
87 ps after the extracted mean. ``signoff/pending`` lists the miss under
``bank_insertion``. A bank build with the SRAMs 35 ps after the estimated
mean was started beside the top run (run table).

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only.
