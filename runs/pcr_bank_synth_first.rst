=====================================================
Run pcr_bank_synth_first: first synthesis of the bank
=====================================================

1 Run
=====

The bank RTL was synthesized on its own with ``make pcr_bank-synth`` (Yosys,
RVT cells at the slow corner, delay target 888 ps, clock gates on four flops or
more). The read-return queue depth was the default of 5.

2 Result
========

The cell counts of the first synthesis are listed below.

=========================  =======  ==========
Cells                      Count    Area (um2)
=========================  =======  ==========
Standard cells, all        10,268   1,807
Flops (DFFHQNx1)           3,774    1,100
Clock gates (ICGx1)        13       3.4
``fakeram_256x128``        4        5,618
``fakeram7_256x34``        2        750
=========================  =======  ==========

The bank is half the size of the estimated 20,000 cells, and its
standard-cell area is 1,807 um2 against the 2,800 um2 of the estimate. The
outline was therefore recomputed from this netlist (111.024 x 144.720 um in
place of 115.4 x 150.0 um). Scan adds 0.073 um2 a flop, 275 um2 in all.

The SRAM areas are the LEF outlines. The Liberty areas of the SRAMs are a little
smaller and are not used for the outline.

3 Read-return queue depth
=========================

The queue depth is the parameter that moves the bank's size most. The same
synthesis was repeated with ``PCR_RRQ_DEPTH`` set to 6, the largest value the
specification accepts. The figures are listed below.

=========  ========  ======  ==============
Depth      Cells     Flops   Die (um)
=========  ========  ======  ==============
5          10,268    3,774   111.0 x 144.7
6          10,874    4,290   112.3 x 146.3
=========  ========  ======  ==============

Depth 6 comes nearest to the planned 20,000 cells and is now the default. The
bank is still about 9,100 cells short of the estimate. The cause is the estimate,
not missing function: the bank holds only the SRAMs, the table pipeline, a
three-line write buffer and the read-return queues, and about 40% of its cells
are the queues' flops. Nothing was added to reach the planned size.
