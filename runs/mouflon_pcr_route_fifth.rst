=====================================================================
Run mouflon_pcr_route_fifth: LVT cells in repair, bank at 35 ps
=====================================================================

1 Run
=====

The top was built from synthesis to its hand-off views with
``make mouflon_pcr-handoff THREADS=8`` in the clean clone of
``pcr_bank_route_seventh``, at commit ff3f11e, against that bank's views. A
first attempt at commit 25e75af stopped at global route (section 2); the
build was started again from the clock tree at ff3f11e. The sign-off run was
``signoff run signoff/mouflon_pcr.toml -j 7 --record``, and the own checks
(``make -k own-checks THREADS=4``) read its outputs; ``make check-ir`` was
run again once the run had written its report, since the first attempt
started before it and stopped on the missing file.
``mouflon_pcr_routed.png`` beside this record is the routed top.

2 Changes and their reasons
===========================

* Timing repair may swap cells to LVT from the clock tree on (commit
  25e75af), as the specification's budgets allow; no other flavour's
  sequential view is read, so flops, clock gates and clock buffers stay
  RVT. On RVT alone run ``mouflon_pcr_route_fourth`` missed setup by
  65.9 ps. Setup is repaired to 15 ps beyond the limit, as in the bank.
* The ECO stage repairs slew once more after its hold buffers (commit
  25e75af), for the four logic outputs of ``mouflon_pcr_route_fourth``.
* The filler cells include the LVT fillers (commit ff3f11e): the filler
  placer fills each gap with its neighbours' implant, and with RVT fillers
  alone global route stopped at filler placement (DPL-0050, "No fillers
  found for LVTN").

3 Clock tree
============

The trunks arrived at 209.1 to 250.1 ps and were equalized to 235.1 to
257.8 ps; one delay stage at the root balanced the top's registers
(479.3 ps) against the banks' (482.9 ps), as the tree stage estimates them.
Hold repair at the tree added 14,933 buffers.

4 Stages
========

Figures are at the slow corner, from each stage's own report. Cells include
fillers from global route on.

======================  ========  ===========  =========  =======
Stage                   WNS (ps)  TNS (ps)     Hold (ps)  Cells
======================  ========  ===========  =========  =======
Detailed placement      -12.9     -22.6        21.8       57,077
Clock tree, built       -154.3    -19,286.1    -95.3      n/a
Clock tree, repair      6.3       0.0          14.0       n/a
Global route, before    -7.0      -81.5        -91.5      n/a
Global route, repair    8.6       0.0          2.9        n/a
ECO, extracted, before  -27.9     -629.7       3.1        n/a
Final, extracted        -18.6     -21.1        15.6       456,239
======================  ========  ===========  =========  =======

Repair swapped 334 cells to LVT at the tree, 129 at global route and 33 in
the ECO stage; the final top holds 528 LVT cells of 70,938 (0.7%) and no
SLVT. Global route used 31.2% of the resource with no overflow. Detailed
route (26.9 GB at its peak) and the ECO stage's route (30.4 GB) each ended
with no marker; the ECO stage changed 2,232 nets and added 945 hold
buffers.

5 Sign-off
==========

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst u_reset_sync.stage0_reg/SETN 0.3527 ns (at most 0.32)
         fail slew/func/TT: 6 pins over; worst u_reset_sync.stage0_reg/SETN 0.3574 ns
         fail slew/func/FF: 6 pins over; worst u_reset_sync.stage0_reg/SETN 0.3653 ns
         (the same in shift mode)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.018079 ns, hull1_data[19] to u_write_path.u_hull1.fresh_zero_reg/D;
              3 of 28684 endpoints miss, by 0.02013 ns in all
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.048697 ns (at most 0.04444), u_tile_port0.head_data[99]_reg/CLK
              at 0.3935, mean 0.4422; 48 of 2590 port registers over
   PASS  design, size, bench, structure, crossings, equiv, coverage, placement, grid, macros, gatesim,
         power, parasitics, corners, lvs, ir, rtl, mutants, exceptions, constrained, sdc, routing, drc,
         levels, goals
   figures: synth_cells=49888 cell_area_um2=10316 wire_length_um=7.670e+05 power_mw=197.41
            setup_slack_ns=-0.018079 hold_slack_ns=0.01561
   SIGNOFF FAIL mouflon_pcr (not signed off): 25 passed; failed: clocks, electrical; open: slack

Against ``mouflon_pcr_route_fourth``, setup went from -65.9 ps over 176
endpoints to -18.1 ps over 3: the hull data inputs into each hull port's
``fresh_zero`` register (-18.1 and -2.3 ps) and one bank return into a tile
response head (-0.2 ps). Hold has 15.6 ps at the fast corner and 22.0 ps at
the slow one; IR is 1.94% (limit 2%), the clock slew 59.4 ps (limit 60 ps).
Mutants 30 of 30 and 20 of 20, coverage 100% of lines and 99.85% of
branches.

Two checks fail that passed before. The slew misses are now led by one
constant-one net: a single TIEHI cell (``_81529_``) feeds both reset
synchronizers' ``SETN`` and ``D`` pins and a row of buffers, and its wire
has grown long in this placement (0.35 to 0.37 ns at every corner); the
flow splits no tie net. The port skew of the core clock is 48.7 ps (limit
44.4 ps): the tile response heads sit on an early leaf of the
free-register tree, 48.7 ps before the port registers' mean. Neither has a
fix in this run; ``signoff/pending`` now lists both with their figures. The
run repeated with those rows into a folder of its own (``signoff run
signoff/mouflon_pcr.toml -j 6 --out build/signoff/mouflon_pcr_repeat``, not
recorded) ended ``SIGNOFF OPEN mouflon_pcr (not signed off): 26 passed;
open: slack, clocks, electrical``.

6 Own checks
============

.. code-block:: text

   SCAN PASS (4 chains, 4292 registers, longest 1073)
   SCAN PASS (20 chains, 30306 registers, longest 4355)
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   clock flat SS: insertion 491.2 ps (limit 595) at u_bank_nw/u_return.u_rrq_1.entry[4].data[119]_reg/CLK: PASS
   clock flat SS: u_bank_nw insertion from its clk pin 294.1 ps (limit 350), pin at 197.1 ps: PASS
   clock flat SS: (u_bank_ne 294.2, u_bank_sw 295.9, u_bank_se 294.5 ps): PASS
   clock flat SS: skew 97.6 ps (limit 100) over 30233 registers, 393.5 to 491.2 ps: PASS
   clock flat SS: mean arrival top 442.2 ps, banks 449.9 ps, top minus banks -7.7 ps
   cells whole: 146294 cells (RVT 145766, LVT 528, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 41.3% of 24992 um2 core outside macros: PASS
   ir VDD both levels: 2.45% (17.1 mV), limit 3.0%: PASS
   ir VSS both levels: 2.49% (17.4 mV), limit 3.0%: PASS
   flat func SS: external registers at 595 ps: setup -137.3 ps, hold -90.6 ps: FAIL (setup, hold)
   flat func FF: external registers at 595 ps: hold -326.4 ps: FAIL (hold)
   flat shift SS and FF: PASS

The bank's insertion inside the top now passes in all four instances
(294.1 to 295.9 ps), so ``bank_insertion`` leaves ``signoff/pending``. Flat
timing at the ports stays open: the front end's and tiler's registers are
held at 595 ps, and the port registers are clocked at about 442 ps. The
check holds them at 595 ps at the fast corner too, where a tree balanced to
595 ps at the slow corner would arrive earlier, so its FF hold figure is the
pessimistic end; the SS figures are not affected by that.

7 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. No ECO on this routed database was run for the three setup
endpoints, the tie net or the port skew.
