=====================================================================
Run mouflon_pcr_route_fourth: early gate enables, busy queries split
=====================================================================

1 Run
=====

The top was built from synthesis to GDS with ``make signoff-top THREADS=8``
in the clean clone of the bank runs, with its RTL of commit 9682a60 and the
flow of commit 6603689 (no later commit changes a flow input), against the
views of ``pcr_bank_route_sixth``. The command's first run failed only on
pending rows under which nothing failed any more (the level check and the
output setup) and on the record; the rows were rewritten from its findings
and the run repeated with ``signoff run signoff/mouflon_pcr.toml --record``
into a folder of its own, while the own checks read the first run's
outputs. ``mouflon_pcr_routed.png`` beside this record is the routed top.

2 Changes and their reasons
===========================

All from the paths of ``mouflon_pcr_route_third`` (RTL, commits d5bcea6 and
9682a60), each with the bench passing and the top's mutant draws at 30 of 30
and 20 of 20:

* A reader queue's busy query is answered for its candidate's patch and for
  its ask patch side by side, and the queue's ask, formed from flops only,
  picks between the answers (proof ``ask``). The worst path ran from the
  scheduler's ``fast_any`` register through the query's select and the hull
  and spill compares into ``head_pending`` (-142.9 ps).
* Wide registers whose write enable came late take their data whenever they
  hold nothing that is read, so their clock gates' enables come from flops:
  the spill buffer's slots (-97.3 ps), the hull skids' wide data in two
  entries written at each push (-84.6 and -58.3 ps, proof ``skid``), the
  ``W`` register (-27.5 ps) and the tile response heads (-28.1 ps).
* The ECO stage buffers the ``test_mode`` port and repairs its net, which is
  held by case analysis in the flow (0.365 ns of slew).
* The flow reads the constraints again on each stage's parasitics (commit
  dcefd96), as in ``pcr_bank_route_sixth``.

3 Clock tree
============

The trunks arrived at 213.3 to 254.3 ps and were equalized to 239.2 to
262.0 ps; one delay stage at the root then balanced the top's registers
(480.3 ps) against the banks' (485.3 ps). Hold repair at the tree added
14,661 buffers.

4 Stages
========

Figures are at the slow corner, from each stage's own report. Cells include
fillers from global route on.

======================  ========  ===========  =========  =======
Stage                   WNS (ps)  TNS (ps)     Hold (ps)  Cells
======================  ========  ===========  =========  =======
Detailed placement      -0.5      -0.5         21.9       56,947
Clock tree, built       -187.1    -25,047.7    -78.5      58,330
Clock tree, repair      -55.1     -1,727.0     14.6       73,092
Global route, repair    -38.8     -1,329.1     -0.1       457,996
ECO, extracted, before  -58.5     -5,256.1     7.7        457,996
Final, extracted        -65.0     -2,567.1     14.3       456,999
======================  ========  ===========  =========  =======

Global route used 30.9% of the resource with no overflow. Detailed route
took 35 minutes on 8 threads (27.7 GB at its peak) and the ECO stage's route
35 minutes (31.1 GB), each ending with no marker. The ECO stage inserted 15
buffers in 153 nets, resized 44 cells and added 583 hold buffers.

5 Sign-off
==========

First run, at the build's end:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.065863 ns, tile1_rsp_ready to u_tile_port1.rsp_room_reg/D;
                      176 of 28684 endpoints miss, by 2.607 ns in all
                      pending/output_setup/func/SS: nothing fails under the pending row: remove the row
   OPEN  electrical   slew/func/SS and slew/shift/SS: 4 pins over; worst _73844_/Y 0.3425 ns, _73977_/Y 0.3243 ns
   FAIL  levels       pending/pcr_bank: nothing fails under the pending row: remove the row
   PASS  ir           1.94% (at most 2%)
   PASS  clocks       clock slew 57.0 ps (at most 60), port skew 42.6 ps
   PASS  macros, routing, drc, lvs, hold at every corner, mutants (30 of 30, 20 of 20), and the rest
   figures: synth_cells=49888 cell_area_um2=10274 wire_length_um=7.599e+05 power_mw=197.6
            setup_slack_ns=-0.065863 hold_slack_ns=0.014927
   SIGNOFF FAIL mouflon_pcr (not signed off): 25 passed; failed: slack, levels, record; open: electrical

Against ``mouflon_pcr_route_third``, setup went from -142.9 ps over 528
endpoints (-16.5 ns in all) to -65.9 ps over 176 (-2.6 ns); the level check
passes, since the bank is signed off, and so does the output setup at
``scan_out``. The ``test_mode`` net no longer breaks the slew limit; four
logic outputs still do. The worst paths now start at the ``tile1_rsp_ready``
input, whose budget leaves about 300 ps for the response queue's room count,
then at a hull's ``track_read`` into the enable of the spill engine's AW
address gates (the address loads only with a new burst, a rule of the
bench), and in the hull decision loop. The repeated run, with the rows
rewritten, ended ``SIGNOFF OPEN mouflon_pcr (not signed off): 26 passed;
open: slack, electrical``, with the same figures, recorded in
``runs/signoff.csv``.

The own checks read: scan 4 of 4 chains at the bank and 20 of 20 at the top
(30,306 registers); control outputs known after reset in RTL and netlist;
latency 7 cycles in every bank; insertion 547.2 ps from ``clk`` (limit
595 ps) and 352.1 to 354.2 ps from each bank's pin (limit 350 ps, open);
skew 97.0 ps over 30,233 registers (limit 100 ps), top minus banks -10.8 ps;
IR 2.45% on VDD and 2.46% on VSS over both levels (limit 3%); SLVT 0%;
utilization 41.1% outside macros; flat timing at the ports func SS setup
-187.2 ps and hold -89.4 ps, func FF hold -325.2 ps (open), shift mode
passing.

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only.
