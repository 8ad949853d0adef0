================================
Mouflon-PCR integration notes
================================

1 Placement in the chip
=======================

Mouflon-PCR sits behind the geometry front end of the GPU. The hull writers,
the freed-patch report and the core clock enter on the north edge at the spine.
The tile readers and the AXI4 master leave on the south edge at the spine. The
AHB-Lite configuration slave is on the west edge.

2 Clocks
========

The clocks are listed below.

=========  ==========  ====================================================================
Clock      Period      Notes
=========  ==========  ====================================================================
``clk``    888.8 ps    Core clock. Front end and tiler registers are clocked at 595 ps from the subsystem's ``clk`` pin.
``hclk``   1,876 ps    Fabric clock, asynchronous to ``clk``.
both       10 ns       Scan shift (``shift`` mode).
=========  ==========  ====================================================================

The port budgets are counted from the mean clock arrival at the subsystem's
port registers. The external front end and tiler registers are balanced to
595 ps, so the subsystem's port registers must also be clocked close to 595 ps.
Hull and tile paths are checked against external registers at that arrival in
flat timing.

3 Resets
========

``rst_n`` and ``hresetn`` are asynchronous, active low, and synchronized inside
the subsystem. Either can be asserted alone.

``rst_n`` must be asserted only together with the reset of the attached AXI4
interconnect port. That port must discard or finish every open transaction
before ``rst_n`` is released, because the ring keeps no record of transactions
opened before its reset. R beats or write responses of such transactions must
never reach the subsystem after the release.

No port accepts a transfer from the assertion of ``rst_n``. After the release
the banks clear their patch tables in 256 core cycles. Because of the reset
synchronizer and the port registers, the hull ports hold ready low at the first
260 ``clk`` edges after the release and the tile ports at the first 261, and
accept from the next edge. AHB-Lite accesses in that time end with an ERROR
response.

4 Patch IDs
===========

The front end may reuse a patch ID only after ``hull_free`` has reported it.
This holds for records with a reference count of 0, which are reported once
after their last beat. A header that names a live patch is dropped and counted
in ``WRITER_ERRORS``.

5 Scan
======

The subsystem has 20 scan chains. Chains 0 to 15 run through the banks (four
each), chains 16 to 18 through the top's ``clk`` registers and chain 19 through
its ``hclk`` registers. ``scan_en`` and ``test_mode`` are 1 in shift mode and 0
in functional mode. Shift runs at 100 MHz on both clocks. Every stage is an
ASAP7 SDFH flop, which has only an inverted output, so a chain of odd length
returns its pattern inverted.

The chain lengths follow the layout. Those of the layout of run
``mouflon_pcr_route_seventeenth`` are listed below. Chains 3, 7, 11 and 15,
each bank's fourth, and chains 16 to 18 have odd lengths.

==============  ========  =========================================
Chains          Clock     Flops
==============  ========  =========================================
0 to 15         ``clk``   1,076 each, 1,077 in each bank's fourth
16 to 18        ``clk``   4,543 each
19              ``hclk``  76
==============  ========  =========================================

The two reset synchronizers' flops have asynchronous set and reset pins and no
scan twin, so they stay off the chains. ``rst_n`` and ``hresetn`` must be held
high while the chains shift.

``scan_en`` reaches every scan flop and clock gate through a buffer chain of
about 1.4 ns at the slow corner, and neither sign-off mode times it as a path.
It must therefore change only between shift edges, at least one 10 ns shift
cycle ahead of a capture edge (no launch on the last shift).
