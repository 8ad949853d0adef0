==========================================================================
Run pcr_bank_route_tenth: release build with the ring-port testbench
==========================================================================

1 Run
=====

The bank was built from its RTL to its hand-off views by ``make -j2 signoff
THREADS=8 CHECK_THREADS=4`` in a fresh clone of commit eb28fec with an empty
build folder, from 08:45 to 09:27. The clone was brought to commit de8429e
before the bank's sign-off run started. The changes between the two touch the
testbenches, the proofs and the documents only, so the sign-off run
(``signoff run signoff/pcr_bank.toml -j 8``, 09:28 to 09:34) reads the bank
testbench with its ring ports. The bank's views equal those of run
``pcr_bank_route_ninth``, against which the signed-off top of run
``mouflon_pcr_route_eleventh`` was laid out, and the failed top run
``mouflon_pcr_route_twelfth`` used them too.

2 Result
========

Every stage ran again, synthesis included, and the result equals runs
``pcr_bank_route_eighth`` and ``pcr_bank_route_ninth``. The synthesized and
final netlists, every stage database, the DEF, the LEF and the three Liberty
views have the same checksums as in run ``pcr_bank_route_ninth``, so its
layout picture, ``pcr_bank_route_ninth.png``, stands for this run too.

3 Sign-off
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 102 s
   PASS  bench        15 of 15 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 335 s
   PASS  drc          3 of 3 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 388 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 3 (all): rtl/bank/pcr_bank_table.v:80: u_table.u_table_1.ce stuck at 1
         note: survivor 7 (all): rtl/bank/pcr_bank_ring.v:65: u_ring.buffer_valid[0] stuck at 1
               in 'buffer_valid[0] & buffer_valid[1]', in the logic of u_ring.slot_take
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 106 (control): rtl/bank/pcr_bank_table.v:57: u_table.req_tab_valid stuck
               at 1 in 'req_tab_valid & ~req_tab_index[0]', in the logic of u_table.select_0
   figures: synth_cells=11255 cell_area_um2=3048 power_mw=41.204 setup_slack_ns=0.014274
            hold_slack_ns=0.01368 timed_endpoints=19636
   SIGNOFF PASS pcr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The layout figures are those of ``pcr_bank_route_ninth``. The function
checks against that run are listed below.

=====================================  ==========================  ===========================
Check                                  ``pcr_bank_route_ninth``    ``pcr_bank_route_tenth``
=====================================  ==========================  ===========================
Lines and branches reached             100%, 100%                  100%, 100%
Mutants caught, all draw               29 of 30, 1 proved equal    28 of 30
Mutants caught, control draw           18 of 20                    18 of 20
Survivors                              2                           3
=====================================  ==========================  ===========================

The slot-take mutant counts as a survivor here because the command's own
proof of it stopped at its conflict limit, in this run and in two runs of the
mutant check alone at commit ef0c440, where it had ended in run
``pcr_bank_route_ninth``. The RTL and the draw are the same. ``make
formal-proofs`` proves that mutant equal to the RTL at the ring's ports
(``slot-take``) and the two table-SRAM survivors unobservable at the bank's
ports while ``ret_tab_valid`` qualifies the result fields (``table-ce``,
``table-select``). The bank testbench alone fails on 47 of the 50 mutants, the
three survivors aside (verification plan, section 5). The lock row reads N/A
in the clone, which has no locked limits beside it.

4 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The views' constraints are scalars written at an ideal input
slew, so the slew that the top brings to a pin is not in them. Whether the
top ever writes a ring row again while an earlier write of it can still wait
in the bank's write buffer, which the specification rules out, is checked by
no run or proof.
