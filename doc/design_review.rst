==============================
Mouflon-PCR design review
==============================

1 Method
========

The plan was reviewed before design work by reading it against the
requirements. Each finding was worked through a concrete case, and the plan was
corrected before the RTL was written. A second reading of the corrected plan
added the cases D1 to D6. The table of each finding gives the failing case, its
severity, the fix, and the test or run that covers it.

2 First review
==============

The findings of the first review are listed below.

=====  ======================================================================  ========  ================================================================  ============================================
Item   Failing case                                                            Severity  Fix                                                               Covered by
=====  ======================================================================  ========  ================================================================  ============================================
R1     Patch 9 (count 2) is the last live record of the head segment. tile0    Serious   The free waits until the other reader's fetch of the same patch   Bench run ``test=stall``; protocol model
       is stalled with its fetch of 9 queued, tile1 takes the count to zero              has finished (specification 4.5).
       and the free is released at once. The head moves, the line is
       rewritten, and tile0 later reads the new record as patch 9.
R2     Fetches of patches 0, 8 and 16 (one table SRAM) on consecutive cycles.  Serious   An operation at edge k writes back at k+2, and the crossbar       Bench run ``test=latency``; table-pipeline
       The write-back of the first meets the read of the third, so a                     sends no operation to that SRAM at k+2. The bypass covers k+1.    model
       decrement is lost or the latency breaks.
R3     512 four-beat records bring the tail back to line 0. Without a lap bit  Serious   Lap bits on tail and head. The head passes a zero-count segment   Bench run ``test=full_ring``; protocol model
       the ring looks empty, and with a naive rule the head never leaves                 unless the tail lies in it in the head's own lap (specification
       segment 0.                                                                        4.3).
R4     ``rst_n`` alone leaves valid table entries, so a pre-reset patch        Serious   Tables cleared after ``rst_n`` with the ports not ready. Working  Bench runs ``test=core_reset`` and
       returns stale data. ``hresetn`` alone returns the spill base to its               configuration in core registers, loaded through the crossing.     ``test=fabric_reset``
       reset value under traffic.
R5     A count-0 record creates an entry that is never fetched, so its         Serious   A count-0 record takes no lines and is dropped. The entry is      Bench run ``test=pending``
       segment never empties. A fetch during the last beat gets an error.                created at the header, and reads of a record in progress are
                                                                                         held.
R6     Nothing tells the front end when an ID is free, so an ID is reused      Serious   ``hull_free`` reports every released free. A header naming a      Bench runs ``test=stall`` and
       while live and its old segment never empties.                                     live patch is a writer error.                                     ``test=pending``
R7     A spilled patch's free decrements a segment counter, so the head        Serious   Only frees of on-chip records reach the segment counters.         Bench run ``test=full_ring``
       passes a live record and its line is reused.
R8     A lone reader of spilled records moves 0.5 beat a cycle, because every  Serious   An R beat that is its reader's next beat bypasses the buffer.     Bench run ``test=refill``
       beat is written to and read from the single-port buffer.                          Buffer reads take priority and ``RREADY`` is held low when both
                                                                                         are needed.
R9     The south-edge pins (about 1,220) do not fit a 50 um spine on M5 and    Serious   Spine about 80 um wide, reorder-buffer SRAM set back from the     Top floorplan; global route not run yet
       M7.                                                                               edge.
R10    The partition outline of 117 x 152 um gives 51.6%, not 53%.             Minor     Outline recomputed from the first synthesis at 1:1.3.             Floorplan check in CI
=====  ======================================================================  ========  ================================================================  ============================================

3 Second review
===============

The cases of the second reading are listed below. Each held for the plan as it
stood.

=====  ======================================================================  ========  ================================================================  ============================================
Item   Failing case                                                            Severity  Fix                                                               Covered by
=====  ======================================================================  ========  ================================================================  ============================================
D1     Port budgets count from the block's mean clock arrival. With the        Serious   Port registers balanced to just under 595 ps, and hull and tile   Flat timing against external registers at
       registers near 480 ps and the front end and tiler at 595 ps, hull data            ports checked against external registers clocked at 595 ps.       595 ps (not run yet, needs the clock tree)
       arrives 115 ps later than the budget assumes, and a tile response can
       arrive before the tiler's capture edge.
D2     A stalled reader holds a fetch of patch 5. Every free made by the       Serious   A free waits only for an unfinished fetch of the same patch by    Bench run ``test=stall``
       other reader is stamped behind it, so up to 2,048 frees wait and                  the other reader, so waiting frees are bounded by its fetch
       storage overflows or the other reader stops.                                      queue.
D3     A record with a count of 0 is dropped and never reported, so the front  Serious   Every count-0 record is reported once on ``hull_free`` after its  Bench run ``test=pending``
       end never gets its ID back.                                                       last beat. Its ID must not be reused before the report.
D4     Nothing tells a bank when to return a queued beat. An on-chip beat      Serious   The scheduler takes each beat from its bank in the reader's       Bench runs ``test=random`` and
       queued behind a spilled record, or a beat that meets the other                    order with a take signal on the request bus (specification 4.6).  ``test=stall``
       reader's on one return bus, reaches the reader out of order.
D5     After a one-cycle stall, every later R beat of a lone reader is         Serious   Buffer reads take priority and ``RREADY`` is held low in those    Bench run ``test=refill``
       written behind a buffered one, so the reader falls to 0.5 beat a                  cycles, so the backlog drains and the direct path resumes.
       cycle.
D6     ``rst_n`` alone in mid-burst leaves AXI4 transactions open, so the      Serious   ``rst_n`` is asserted only together with the reset of the         Integration notes; bench run
       next spill completes the old burst and old R beats meet a new fetch.              attached AXI4 port, which ends every open transaction.            ``test=core_reset``
=====  ======================================================================  ========  ================================================================  ============================================
