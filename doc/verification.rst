=================================
Mouflon-PCR verification plan
=================================

1 Approach
==========

The design is verified against its specification at three levels. Two Murphi
models check the protocol and the table pipeline before the RTL. An event-level
Python model of the specification holds the review's cases. A self-checking
top-level testbench, written from the specification apart from the RTL, checks
every response beat, every ``hull_free`` report, the AXI4 traffic and the status
counters, and the sign-off command runs it on the RTL, on mutants and later on
the netlists.

2 Testbench runs
================

The runs of ``tb/mouflon_pcr_tb.sv`` are listed below. Each ends with
``BENCH PASS`` only when every check of the run has held.

=================================  ==============================================================================
Run                                Content
=================================  ==============================================================================
``test=sustained``                 Both writers always valid with records of 1 to 4 beats, every count 1, both readers trailing, default ring. Prints ``sustained_beats_per_cycle``.
``test=latency``                   One uncontended fetch from each reader in each bank, table bank and line bank apart. Prints ``ring_read_latency_cycles`` and the spread. Read-port clashes of queued and arriving reads with the turn, table-port order, third write-buffer line.
``test=random +seed=1``, ``=2``    Random traffic with reader back-pressure, small ring, spills, refills, AXI4 delays and errors, protocol errors.
``test=core_reset``                ``rst_n`` alone in mid-traffic, ports held during the table clear, access in the first ready cycle, AHB ERROR meanwhile.
``test=fabric_reset``              ``hresetn`` alone during spill and refill traffic, AHB access in the first cycle after release.
``test=full_ring``                 Exactly full ring (R3), spilled frees and segment counters (R7), frees in segments 32 to 63, waiting frees of spilled records, 16 frees waiting on a paced reader.
``test=stall``                     A reader stalled for 2,000 cycles with frees waiting (R1), frees that must not wait (D2), ID reuse after the report (R6), order with a stalled reader (D4), both readers out of credits in every bank.
``test=pending``                   Fetches of records in progress (R5), count-0 records (D3), live-ID headers, last-beat mismatches, invalid fetches, AXI4 errors, held write responses, report-queue bursts with ``hull_free_ready`` low.
``test=refill``                    One reader of spilled records with a one-cycle stall (R8, D5). Prints ``refill_beats_per_cycle`` and ``spill_beats_per_cycle``.
=================================  ==============================================================================

3 Other checks
==============

The other checks are listed below with their state.

==============================================  ==========================================  ==================
Check                                           Where                                       State
==============================================  ==========================================  ==================
Protocol and table-pipeline model checks        ``make model``                              Run, outside CI
Reference-model cases                           ``make test-model``                         In CI
Mutants of the sign-off draw                    ``make bench``                              In CI
Floorplan and scan settings check               ``make ci-flow``                            In CI
Flow checks on bad inputs                       ``make flow-checks-bad``                    In CI
Early sign-off of constraints and taps          ``make early``                              In CI
Gate-level simulation of both netlists          ``signoff run`` (gatesim)                   Not run yet
Coverage of lines and branches                  ``signoff run`` (coverage)                  From RTL freeze
Scan shift through every chain                  Own simulation of the routed netlists       Not written yet
Four-state simulation of control outputs        Own Icarus simulation                       Not written yet
Hull and tile ports against 595 ps registers    Own flat timing script                      Not written yet
==============================================  ==========================================  ==================
