=====================================================
Run pcr_bank_route_first: bank routed to GDS
=====================================================

1 Run
=====

The bank of ``pcr_bank_cts_first`` was taken through global route, detailed
route, extraction, GDS and its timing views on 8 threads, with
``make -f flow/Makefile THREADS=8 pcr_bank-handoff``. The final stage was run
again with the database and DEF written ahead of extraction (section 4), with
``-o build/pcr_bank/9_route.odb`` so that the routed database stood.
``pcr_bank_routed.png`` beside this record is the routed bank.

2 Global route
==============

The first global route assigned long nets to M2 and M3 and left the bank at
-108.4 ps. Repair on those wires made it worse (-171.0 ps), because the
incremental route kept the same layers. With resistance-aware layer assignment
the same placement started at -26.5 ps. No layer overflowed.

=========================  ==============  ==============
Figure                     First route     Resistance-aware
=========================  ==============  ==============
Setup WNS after route      -108.4 ps       -26.5 ps
Setup WNS after repair     -171.0 ps       -15.5 ps
Setup TNS after repair     -85,459 ps      -199 ps
Hold after repair          -20.8 ps        +0.8 ps
Overflow                   0               0
=========================  ==============  ==============

3 Detailed route and extraction
===============================

Detailed route took 62 minutes and ended with one marker, a metal spacing on
M4 between the table SRAM ``u_table_0`` and the net ``u_table.read_word_1[0]``
at its pin. The wire length is 170,307 um with 209,066 vias. With extracted
parasitics at the slow corner the bank is at -36.6 ps (TNS -2,985 ps) and hold
+1.7 ps.

.. code-block:: text

   timing 8_grt: WNS -15.5 ps, TNS -199.0 ps, hold 0.8 ps
   timing 10_final: WNS -36.6 ps, TNS -2985.2 ps, hold 1.7 ps

The worst paths start at ``u_ring.read_row[0]_reg``, the pair select of the
read data, which fans out to the 256-bit return multiplexers across the bank
through two BUFx10 of fanout 80 (about 120 ps each). A copy of that register
for each quarter of the word is the fix that the next pass needs.

4 Findings of the first sign-off run
====================================

A sign-off run on this database (stopped after its layout checks) found:

- the router's patches missing from the database, which extraction had
  dropped before the database was written (thousands of Min_Area and
  Corner_Spacing markers, one wire missing from the GDS); the final stage now
  writes the database, DEF and netlist ahead of extraction;
- ``scan_en`` unbuffered, 4,558 SE pins with a slew of 128 ns, because the
  placement stage repaired the design with ``scan_en`` held at 0;
- ``scan_in[0]`` with no port buffer, because the chains are stitched after
  the port buffers are inserted;
- ``test_mode`` unread in the bank, now listed under ``[[allow]]`` with its
  reason;
- setup -36.6 ps at SS and hold -2.75 ps at FF on ``req_tab_index`` into the
  table SRAM's ``addr_in``.

5 Not checked
=============

Every path through an SRAM is an estimate, since the SRAM views are
typical-only. The bank's detailed route was not repeated after the fixes of
section 4 that need it (scan enable and scan input buffers).
