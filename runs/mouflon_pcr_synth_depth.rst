=====================================================
Run mouflon_pcr_synth_depth: carry map and ABC script
=====================================================

1 Run
=====

The placed top's worst path was a 32-bit status counter with a ripple carry of
12 OR3 cells. To see whether a parallel-prefix carry helps, the top was
synthesized from the RTL of commit 31d60da with five settings, and each
netlist was timed without wires in OpenROAD against the committed SDC in
``func`` mode (slow corner, ideal clocks, 5% OCV). Only ``synth.tcl`` differed
between them. The bank was read from its placed view.

2 Cause
=======

Yosys already maps ``$lcu`` to a Brent-Kung tree. The chain comes from ABC.
Its stock script recovers area after mapping and strings the counter's carry
into OR3 and OR4 cells, and its delay target was the whole period (888 ps),
which leaves no room for clock to output, setup and uncertainty. ABC knew the
result was late:

.. code-block:: text

   ABC: WireLoad = "none"  Gates =  31868 ( 23.3 %)   Cap =  2.0 ff   Area =  2947.03   Delay =  1222.97 ps

A Kogge-Stone or Sklansky map alone changes little, because ABC rebuilds the
same chain from it. A script that restructures for depth first (``&syn2``,
``&if -g``, ``&synch2``, then ``&dch -f`` and ``&nf``), with a target of the
period less 150 ps over the 5% derate (703 ps), keeps the tree.

3 Result
========

The five netlists are compared below. Area is ABC's logic area, without flops,
SRAMs or the banks.

==============================  ==========  ========  ========  ==========  ============
Carry map, ABC script           Gates       Area      WNS       TNS         Counter path
                                            (um2)     (ps)      (ps)        (ps)
==============================  ==========  ========  ========  ==========  ============
Brent-Kung, stock, 888 ps       31,868      2,947     -552.5    -145,484    1,386.7
Kogge-Stone, stock, 888 ps      32,050      2,968     -490.3    -140,934    1,322.2
Sklansky, stock, 888 ps         32,250      2,982     -552.5    -136,449    1,386.7
Brent-Kung, depth, 703 ps       32,834      3,029     -248.3    -116,735    1,101.5
Kogge-Stone, depth, 703 ps      33,039      3,082     -165.7    -104,089    957.9
==============================  ==========  ========  ========  ==========  ============

The last row is now the flow's synthesis for both levels. It costs 135 um2
(4.6%) of logic and 1,171 gates on the top. The counters are no longer the
worst paths. The first 15 endpoints are the free stamps of reader 0's fetch
queue (``u_fetch_sched.g_reader[0].u_queue.free_stamp[*]_reg``, -163.5 ps),
and the worst counter bit (``u_frees.total[25]_reg``) misses by 125.6 ps.
On the bank, the same change cost 9 ps at detailed placement
(``pcr_bank_place_second``).

4 Not checked
=============

The comparison is of unplaced netlists only. The ABC script was not tried with
other targets, and no variant was placed except the adopted one.
