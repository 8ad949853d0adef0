=====================================================
Run pcr_bank_cts_first: bank clock tree and scan
=====================================================

1 Run
=====

The bank was taken from synthesis through the clock-tree stage on 8 threads
at commit 9e13ee8 and the commits after it that changed only the clock-tree
script, each time with ``make -f flow/Makefile THREADS=8 pcr_bank-cts``.
Scan chains are stitched after global placement, four chains of 1,072 to
1,073 flops on ``clk``:

.. code-block:: text

   chain  clock    scan_in        scan_out        flops    wire_um
   0      clk      scan_in[0]     scan_out[0]      1072       1964
   3      clk      scan_in[3]     scan_out[3]      1073       2206

2 Clock tree
============

The first tree came from the tree builder as it stands. It put the fifteen
clock gates and six SRAMs on a macro tree of their own and balanced their
clock pins against the free registers, so the 3,800 registers behind the
gates came out three buffer levels later:

.. code-block:: text

   187.3   525.8 latency
           338.6 skew

The gates were then cloned so that each copy clocks at most 16 registers
that lie together (252 copies of ICGx4), and only the port's net gets a
tree, so that each copy drives its registers directly. The SRAMs were at
first left to the tree builder, which put four ring SRAMs up to 168 um apart
on one leaf buffer and clocked them 110 ps after their registers (hold
-83.6 ps at the fast corner on ``wd_in``). Each SRAM now has a buffer of its
own beside its clock pin, fed from the tree buffer whose output comes one
buffer delay ahead of the mean register arrival (312.6 ps).

The register arrivals at the slow corner, before repair, are listed below.

==================  ==========
Arrival (ps)        Registers
==================  ==========
280 to 300          278
300 to 320          3,471
320 to 340          543
340 to 380          4
==================  ==========

The SRAM clock pins arrive at 250 to 366 ps. Seen from the clock port, the
latest sink is 366 ps, of which 45 ps is the port's own pin and wire under
the BUFx4 driver of the constraints.

3 Timing
========

The worst path after the first tree ran from ``req_rd_row`` through the
write buffer's row compare into the enable of a write-buffer slot's clock
gate, -178.1 ps, because the gate's clock pin arrives about 100 ps before its
registers. The slots now load on any free slot, and only a row conflict
marks a slot valid (``pcr_bank_ring``), so the enable no longer waits for the
compare. The figures at the end of the stage are listed below.

======================  ============  ============
Figure                  Tree built    Repaired
======================  ============  ============
Setup WNS (slow)        -111.7 ps     -1.4 ps
Setup TNS               -25,301 ps    -1.9 ps
Hold WNS (both)         -52.7 ps      -7.7 ps
Cells                   15,766        18,385
Cell area               2,545 um2     2,737 um2
======================  ============  ============

Hold repair inserted 230 buffers and stopped short of its 10 ps margin on
inputs into the ring SRAMs' ``wd_in``, which need 58 ps behind a port with a
minimum delay of 0.

4 Not checked
=============

Figures rest on placement parasitics. The SRAM views are typical-only, so
every path through an SRAM is an estimate.
