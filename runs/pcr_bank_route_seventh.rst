==========================================================================
Run pcr_bank_route_seventh: ring SRAMs clocked 35 ps after the register mean
==========================================================================

1 Run
=====

The bank was built from the clock tree to its hand-off views with
``make pcr_bank-handoff THREADS=8`` in a clean clone of commit 25e75af. Its
stages up to detailed placement were taken from the build
``pcr_bank_sram_35`` (run table), whose stage inputs they share: each stage's
checksum of its inputs matched, so make did not run them again. From the
clock tree on the stages ran again, since that commit changed the shared
corner script; the final netlist came out identical to the one of
``pcr_bank_sram_35``. The sign-off run was ``signoff run signoff/pcr_bank.toml
-j 4 --record``. ``pcr_bank_routed.png`` beside this record is the final bank.
The top run ``mouflon_pcr_route_fifth`` is laid out against this bank's
views.

2 Change and its reason
=======================

The ring SRAMs are hung 35 ps after the register mean as the tree stage
estimates it, in place of 60 ps (commit 25e75af). At 60 ps they came 87 ps
after the extracted mean, since the estimate of the mean stood 34 ps above
it, and the bank reached 366.2 ps from its clock pin, over the 350 ps limit
(run ``pcr_bank_route_sixth``).

3 Stages
========

Figures are at the slow corner, from each stage's own report.

========================  ========  ========  =========
Stage                     WNS (ps)  TNS (ps)  Hold (ps)
========================  ========  ========  =========
Clock tree, built         -20.7     -1,038.0  -25.7
Clock tree, repair        14.4      0.0       14.8
Global route, before      -12.0     -140.0    -37.9
Global route, repair      -0.9      -0.9      12.2
ECO, extracted, before    -6.9      -10.5     9.9
Final, extracted          1.4       0.0       16.4
========================  ========  ========  =========

The hold repair inserted 5,601 buffers at the tree, 199 at global route and
344 in the ECO stage, whose repair changed 719 nets.

4 Sign-off
==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=11255 cell_area_um2=3060.7 wire_length_um=1.672e+05 power_mw=41.143
            setup_slack_ns=0.001548 hold_slack_ns=0.016526
   SIGNOFF PASS pcr_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup has 1.5 ps to spare at the slow corner, hold 16.5 ps at the fast one
and 34.3 ps at the slow one. The static drop is 0.57% (limit 1%), the clock
slew peaks at 52.7 ps (limit 60 ps), the port skew is 30.1 ps and the clock
skew of the bank's registers 51.7 ps. The mutant draws catch 96.7% and 90.0%
(29 of 30 and 18 of 20); coverage is 100% of lines and 98.5% of branches.
The lock row reads N/A in the clone, which has no locked limits beside it;
the repository's own copy of the limits is the one the run read.

5 Own checks
============

The clock check of the bank alone (``make check-clock CLOCK_SESSIONS="bank:SS
bank:FF"``) read:

.. code-block:: text

   clock bank SS: insertion from clk 306.9 ps (limit 350) at u_return.u_rrq_1.entry[4].data[119]_reg/CLK: PASS
   clock bank SS: skew 51.7 ps (limit 100) over 4292 registers, 255.1 to 306.9 ps: PASS
   clock bank SS: SRAM clock pins 284.3 to 300.6 ps
   clock bank FF: insertion from clk 178.7 ps (limit 350) at u_ring.u_pair0_low.u_macro/clk: reported

The latest clock pin is now a register's, and the ring SRAMs lie within the
registers' spread. The four instances in the top are measured by the top's
run record.

6 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only.
