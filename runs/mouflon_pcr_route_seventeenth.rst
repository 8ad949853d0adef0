===============================================================================
Run mouflon_pcr_route_seventeenth: the top with the AHB-Lite and reader repairs
===============================================================================

1 Run
=====

The top was built by ``make -f flow/Makefile THREADS=12 mouflon_pcr-handoff``
in a clone of commit fee5cf9, from 13:51 to 16:58, after ``make -f
flow/Makefile THREADS=4 pcr_bank-handoff`` in the same clone had found the
bank up to date. The bank's fix stage had been run again at commit 467eaa9,
whose fix script gained the slew repair (the bank sets no slew target); its
``9_fix.odb``, ``10_final.odb``, DEF, netlist and every view came out with the
same SHA-256 sums as those of run ``pcr_bank_route_fourteenth``. Both levels
were signed off by the command in that clone. ``mouflon_pcr_route_seventeenth.png``
beside this record is the final top.

The top's RTL differs from run ``mouflon_pcr_route_sixteenth`` in two
repairs, each with a testbench case that failed before it:

* ``ahb_hreadyout`` and ``ahb_hresp`` after an ``hresetn`` pulse with no
  ``hclk`` edge in it (commit 84158b8). While the synchronized fabric reset
  is low, ``ahb_hreadyout`` shows only whether an address phase was taken in
  reset, and ``ahb_hresp`` is gated with that reset as well.
* The mixed reader's switches (commits 9cb4746, a9efb37 and 1fc6c1c). Up to
  two spilled beats are owed when the bank beat behind them is taken, with
  up to two take counts ahead, and the refill reports per reader whether the
  next spilled beat enters its stream at the next take (``sp_next``). An
  empty refill pending queue passes its fetch to the AR register in the same
  cycle, and a reader with nothing ahead loads its spilled-fetch register
  from the arriving table result. The refill run's mixed reader takes 210
  cycles for its 208 beats (235 before).

The fix stage gives standard-cell inputs above 300 ps of slew on the ECO
stage's extracted wires a buffer of their own (commit 467eaa9), which closes
the slew misses of run ``mouflon_pcr_route_sixteenth``.

A first start of the top at commit f2aded2, without commit 1fc6c1c, was
stopped during its clock tree stage, and the top was built again from
synthesis.

2 Stages
========

Figures at the slow corner from each stage's own report.

========================  ======================  ======================
Stage                     Sixteenth WNS/TNS/hold  Seventeenth WNS/TNS/hold
========================  ======================  ======================
Detailed placement        -17.9 / -33.0 / 21.7    -19.8 / -42.5 / 21.9
Clock tree, repair        -0.6 / -0.6 / -19.8     6.2 / 0.0 / -19.3
Global route, repair      11.7 / 0.0 / 5.2        4.0 / 0.0 / 4.2
ECO, extracted, before    -30.2 / -297.6 / -2.0   -22.1 / -87.1 / -2.2
Fix, extracted, in        -6.3 / -6.3 / 1.8       7.4 / 0.0 / 14.0
Final, extracted          7.0 / 0.0 / 13.1        11.3 / 0.0 / 12.9
========================  ======================  ======================

The worst path after detailed placement runs inside the second reader's
fetch queue (``head_valid`` into ``head_pending``, -19.8 ps), which the
clock tree stage's repair met. Global route ended with no overflow (31.5% of
the resources used, M3 the fullest at 45.5%). The ECO stage put 837
repeaters on 652 bank inputs, 486 and 16 hold buffers, 4 delay stages at the
clock root, delayed 27 port registers on 10 clock nets and 23 clock gates on
15 leaf nets, and changed 8,346 nets. The fix stage found no hold endpoint
below its target and no input above its slew target but one fixed bank pin
buffer (``bankpin_47032321/A``, 309.8 ps), and routed every signal net
again with no violation left.

3 Sign-off
==========

The bank (``signoff run signoff/pcr_bank.toml``, after its testbench figure
was recorded by ``--only bench --record``):

.. code-block:: text

   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=11289 power_mw=41.308 setup_slack_ns=0.000667 hold_slack_ns=0.014403

The top's first sign-off (``signoff run signoff/mouflon_pcr.toml -j 12
--record``, from 16:58) passed every check but ``levels``, which read the
bank's report in ``build/signoff/pcr_bank`` from an earlier bank sign-off:
the bank's sign-off above had been written to a folder of its own. The bank
was signed off again into its own folder (SIGNOFF PASS, the same figures),
and the top once more (``signoff run signoff/mouflon_pcr.toml -j 14``, from
17:50), which compared its figures with those that the first run recorded:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mouflon_pcr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Items of the first run, which the second repeats:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst bankpin_47032321/A 0.3038 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
         setup/func/SS: 0.011318 ns, u_refill.skid_head_reg/QN to u_refill.u_stream0.beat_data[179]_reg/D
         hold/func/FF: 0.012635 ns, ahb_hwdata[21] to u_write_path.u_config.u_ahb.write_data[14]_reg/D
   PASS  ir           2 of 2 items passed
         drop/VDD 1.883 % (at most 2), drop/VSS 1.9437 % (at most 2)
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.04114 ns (at most 0.04444); slew/func/TT 54.774 ps (at most 60)
   figures: synth_cells=48464 cell_area_um2=11039 wire_length_um=8.0134e+05 power_mw=199.2
            setup_slack_ns=0.011318 hold_slack_ns=0.012635 timed_endpoints=61590

Coverage is 1,307 of 1,307 lines and 722 of 722 branches of the top, and
the top's draw catches 30 of 30 and 20 of 20 mutants. The bank's draw
catches 28 of 30 and 19 of 20, with the three survivors of the earlier runs.

4 Own checks
============

``make check-scan``, ``check-reset-x``, ``check-latency`` and
``check-cells`` ran on the outputs of the top's first sign-off run.
``make check-clock`` and ``check-flat`` first started on a folder that the
sign-off run had already emptied and stopped with a missing input; they ran
again on the netlists and parasitics of ``signoff run --only parasitics`` of
each level on the same layouts, copied aside (``SIGNOFF_OUT`` pointed there).
``make check-ir`` ran after the first sign-off run.

.. code-block:: text

   SCAN PASS (20 chains, 30925 registers, longest 4543); bank: 4 chains, 4305 registers, longest 1077
   RESET-X PASS rtl and netlist: 28 control outputs known in every sample for 400 core cycles after reset
   LATENCY-CHECK PASS: every bank gives 7 cycles for both readers, limit 8
   cells mouflon_pcr: 76680 cells (RVT 75500, LVT 1180, SLVT 0), SLVT 0.0% (limit 25%): PASS
   cells mouflon_pcr: utilization 44.2% of 24992 um2 core outside macros: PASS
   clock flat SS: insertion 573.2 ps (limit 595) at u_bank_nw/u_ring.u_pair0_low.u_macro/clk: PASS
   clock flat SS: u_bank_sw insertion from its clk pin 299.9 ps (limit 350), pin at 255.4 ps: PASS
   clock flat SS: skew 96.7 ps (limit 100) over 30851 registers and 25 SRAM clock pins,
        476.4 ps at u_fetch_sched.g_reader[0].u_queue.slot_spilled[14]_reg/CLK to 573.2 ps at
        u_bank_nw/u_ring.u_pair0_low.u_macro/clk: PASS
   clock flat SS: registers alone 476.4 to 553.3 ps, spread 76.9 ps
   clock flat SS: mean arrival top 512.2 ps, banks 516.4 ps, top minus banks -4.2 ps
   clock bank SS: skew 68.9 ps (limit 100) over 4305 registers and 6 SRAM clock pins: PASS
   check-clock-bad: rejected as expected (late gate: insertion 1474.7 ps, skew 998.3 ps;
        late reorder-buffer SRAM: skew 194.5 ps to 670.9 ps at u_refill.u_rob.u_ram/clk)
   flat func SS: setup WNS -22.6 ps, TNS -155.7 ps, 19 failing; hold WNS 25.7 ps; 0 pins over their
        slew limit; external registers at 595.0 ps: setup -22.6 ps, hold 56.9 ps; bank budgets:
        2 pin edges overrun, late margin -22.7 ps (u_bank_se/rst_n): FAIL (setup, budget)
   flat func FF: setup 174.1 ps, hold 10.8 ps; external registers at 340.1 ps: hold 10.8 ps;
        186 pin edges before the early budgets, early margin -21.8 ps (u_bank_ne/req_tab_segment[5]): PASS
   flat shift SS: hold 11.2 ps: PASS
   flat shift FF: hold 5.9 ps: PASS
   ir pcr_bank VDD 0.56%, VSS 0.57%; mouflon_pcr VDD 1.88%, VSS 1.94%; both levels 2.45%, 2.52%: PASS

The skew over every clock sink meets its limit, so row ``clock_skew`` is
closed, and so is ``top_scan_enable_slew``. Flat setup against the front
end's and tiler's registers misses by 22.6 ps, from ``hull_free_ready``
into ``u_write_path.u_free_report.count[3]`` and from ``hull1_valid`` into
the enables of clock-gate copies (-21.5 ps); the sixteenth run missed by
5.9 ps on other paths. Of the bank budgets, only ``rst_n`` of banks se and
nw is overrun, by 22.7 and 13.9 ps, with flat setup on those paths met by
22.2 and 25.4 ps. Rows ``flat_external_registers``, ``flat_bank_budgets``
and ``bank_early_budget_fast`` hold these open.

5 Not checked
=============

The testbench does not run a second ``hresetn`` pulse that ends between the
first two ``hclk`` edges after a release at whose first edge an address
phase was taken; by reasoning, ``ahb_hreadyout`` is then low from the
second release to the next edge. The interface description's ``hresetn``
row excludes that input: such a pulse must not begin before the third
``hclk`` edge after the previous release.
