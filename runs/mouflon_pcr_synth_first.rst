=======================================================
Run mouflon_pcr_synth_first: first synthesis of the top
=======================================================

1 Run
=====

The top RTL was synthesized with ``make mouflon_pcr-synth`` with the bank as a
black box, read from the Liberty model of the placed bank
(``make pcr_bank-views``), with the same settings as the bank.

2 Result
========

The cell counts of the first synthesis are listed below.

=========================  =======  ==========
Cells                      Count    Area (um2)
=========================  =======  ==========
Standard cells, all        41,752   5,989
Flops (DFFHQNx1)           10,560   3,080
Asynchronous flops         4        1.5
Clock gates (ICGx1)        167      43.8
``fakeram7_64x256``        1        1,556
``pcr_bank``               4        n/a
=========================  =======  ==========

The top's own cells are 2.5 times the estimated 17,000, and with the banks
the subsystem holds 82,800 cells, against 37,000 unique cells estimated. The
flop count (10,560) drives it. The spine of 80 x 301 um still holds the top's
standard-cell area several times over, so the floorplan is not changed by it.
The top was not placed in this run.

The four asynchronous flops are the stages of the two reset synchronizers, which
have no scan twin.
