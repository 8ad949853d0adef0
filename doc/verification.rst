=================================
Mouflon-PCR verification plan
=================================

1 Approach
==========

The design is verified against its specification at three levels. Two Murphi
models check the protocol and the table pipeline before the RTL. An event-level
Python model of the specification holds the review's cases. A self-checking
top-level testbench, written from the specification apart from the RTL, checks
every response beat, every ``hull_free`` report, the AXI4 traffic, the AHB-Lite
responses and the status counters, and the sign-off command runs it on the RTL,
on mutants and for coverage. A testbench of the bank's table and ring ports
checks the bank's own ports for the bank's draw. Two short checks of the
project's own cover what the command does not measure: a four-state simulation
of the control outputs after reset, and the fixed ring read latency of every
bank.

2 Testbench runs
================

The runs of ``tb/mouflon_pcr_tb.sv`` are listed below. Each ends with
``BENCH PASS`` only when every check of the run has held.

=================================  ==============================================================================
Run                                Content
=================================  ==============================================================================
``test=sustained``                 Both writers always valid with records of 1 to 4 beats, every count 1, both readers trailing, default ring. Prints ``sustained_beats_per_cycle``.
``test=latency``                   One uncontended fetch from each reader for every pair of line bank and table bank. Prints one ``LATENCY`` line per bank and ``ring_read_latency_cycles`` with the spread. Read-port clashes of queued and arriving reads with the turn, table-port order, third write-buffer line.
``test=random +seed=1``, ``=2``    Random traffic with reader back-pressure, small ring, spills, refills, AXI4 delays and errors, protocol errors.
``test=core_reset``                ``rst_n`` alone in mid-traffic, ports held during the table clear, access in the first ready cycle, AHB ERROR meanwhile. Back-to-back AHB-Lite transfers. ``rst_n`` asserted at 16 points across an AHB-Lite read. ``rst_n`` asserted 200 ps after an edge at which both writers and both readers moved, held for four cycles and as a 300 ps pulse, with all six ready outputs 0 from the assertion. Eight rounds of traffic that is half count-0 records, with every live-ID record of count 0, so that create results of both outcomes wait in the hull ports for their records, each cut by ``rst_n`` at a point that moves from round to round and followed by the same traffic: each count-0 record of a free ID must be reported on ``hull_free`` once, no other, and the counters must agree.
``test=fabric_reset``              ``hresetn`` alone during spill and refill traffic, AHB access in the first cycle after release. ``ahb_hreadyout`` high in every ``hclk`` cycle of ``hresetn`` and in every cycle that is not a wait state. Six-cycle ``hresetn`` with the master idle, followed in the first cycle by a read of ``RING_BASE``, and with ``ENABLE`` at 0 by a write that is read back. A read in the first cycle after ``hresetn`` while ``rst_n`` is asserted ends with ERROR. A 75 ps ``hresetn`` pulse that falls 280 ps after an ``hclk`` edge, in the data phase of a read waiting for the core and in the first cycle of an ERROR response, with the master IDLE from the assertion: ``ahb_hreadyout`` must stay 1 and ``ahb_hresp`` 0 at every change and every rising edge until the next address phase is taken. After the same pulse in a read, a read in the first cycle after the release is taken and served.
``test=full_ring``                 Exactly full ring (R3), spilled frees and segment counters (R7), frees in segments 32 to 63, waiting frees of spilled records, 16 frees waiting on a paced reader.
``test=stall``                     A reader stalled for 2,000 cycles with frees waiting (R1), frees that must not wait (D2), ID reuse after the report (R6), order with a stalled reader (D4), both readers out of credits in every bank.
``test=pending``                   Fetches of records in progress (R5), count-0 records (D3), live-ID headers, last-beat mismatches, invalid fetches, AXI4 errors, held write responses, report-queue bursts with ``hull_free_ready`` low, a held write response that keeps the ring from being empty after every counter reaches zero. ``ENABLE`` written 0 inside a record whose header was taken: the record completes, its fetch is answered, the ring becomes empty and a held ``SEG_SHIFT`` loads, while a new header and a new request wait.
``test=refill``                    One reader of spilled records with a one-cycle stall (R8, D5). Prints ``refill_beats_per_cycle`` and ``spill_beats_per_cycle``, and fails when a lone writer of spilled records moves less than 0.99 beat a cycle over 600 cycles, or when either writer moves less than 0.4 beat a cycle over 1,400 cycles with both spilling. R beats with no open burst while an AR waits for ``ARREADY``, of the waiting reader and of the other reader queued behind it, must be dropped and counted. One reader alternates 32 on-chip and 32 spilled records (208 beats, R beats from the cycle after each AR handshake), prints ``mixed_reader_cycles`` and fails above 272 cycles (208 beats and two lost cycles at each of the 32 switches to spilled beats), or when a switch from bank beats to spilled beats loses more than two cycles or a switch back loses any. Twelve short streams of one reader with ``SEG_SHIFT`` 2, requests one a cycle, are judged by the same two limits, and fail where a switch from one spilled record to the next loses any cycle: on-chip 4 then spilled 1, on-chip 1 then spilled 1, on-chip 4 alternating with spilled 2, a running stream with spilled 1 and 2 in a row before on-chip 3, on ``tile1`` streams that start with spilled 3 and 1, or with one spilled record of 1, 2 or 3 beats, before on-chip 4, and streams that start with spilled records of one beat: spilled 1, 2, 3, 4, 1 and 2, on-chip 1 then spilled 1 and 2, four spilled records of 1 beat, and on ``tile1`` spilled 1, 2 and 1, on-chip 1, spilled 1 and 2.
``test=write_buffer``, seeds 1, 3  Write buffer of bank 0. A line waits only for a read of its own pair, so no writer may wait while a reader holds a fetch of a record in progress, or while reads of one pair meet writes to both pairs. In each pair, a line is read while its write waits in the buffer. Both writers then stream against reads of mostly one pair, which fills the third line and drains single lines from a full buffer. Then four streams write rows of pair 0 again while an older line of the row can still wait in the buffer (section 2.5).
=================================  ==============================================================================

The bench holds the twelve runs that sign-off allows, so new directed steps
join the run whose unit they test.

The read of a buffered line is made in each SRAM pair of bank 0. ``tile1``
reads 24 one-beat records of the pair twice over, one read a cycle, and
``hull0`` meanwhile writes a one-beat record to a line of the same pair. Its
write meets a read of the pair and waits in the buffer, and ``tile0`` fetches
the record as soon as its header has been accepted. That read is issued while
the pair is still read in every cycle, so it is served from the buffer, and
the beat is checked as every other. With the hit data taken out of the bank's
return multiplexer (``tests/cases/ring_hit_data.patch``), both
``test=write_buffer`` runs fail on a data mismatch of the two fetched records
(patches 1124 and 1154).

The testbench also passes on the netlists. The gate-level checks of the
bank's run ``pcr_bank_route_ninth`` and the top's runs
``mouflon_pcr_route_eleventh``, ``mouflon_pcr_route_fifteenth``,
``mouflon_pcr_route_sixteenth``, ``mouflon_pcr_route_seventeenth`` and
``mouflon_pcr_route_nineteenth`` (the last on the current RTL) each pass all
24 items, which are the twelve
runs on the synthesized and on the final netlist, each from three random
starts and from all ones.

The crossbar registers ``ret_wbuf_full`` and, for the edge that this costs,
sends a bank no third write in three edges. With that rule taken out of the
RTL, ``test=write_buffer`` with seed 3 fails on a data mismatch (record 988),
because the bank's buffer overflows, so the run covers it.

2.1 AXI4 write checks
---------------------

Every run checks the write channels of the AXI4 port against the spill rules of
the specification. An address or beat must hold until its handshake, and the
first ``W`` beat of a burst may be shown only from the cycle after the ``AW``
handshake of that burst. Between bursts the ``AW`` register keeps showing the
last address and length, so ``axi_awaddr`` and ``axi_awlen`` must not change
while ``axi_awvalid`` is low, except across a reset.

2.2 AHB-Lite checks
-------------------

Every run checks the form of an ERROR response on the AHB-Lite port: a cycle
with ``ahb_hresp`` high and ``ahb_hreadyout`` low, followed by a cycle with both
high. The back-to-back transfers of ``test=core_reset`` drive each address phase
in the data phase of the transfer before, so a transfer starts in the cycle
that ends the previous one. They write and read back ``SEG_SHIFT``,
``RING_BASE``, ``SPILL_BASE_HI`` and an unmapped address with ``ENABLE`` at 0,
and read ``CTRL`` and ``FETCHES``.

The reset sweep of ``test=core_reset`` asserts ``rst_n`` 0 to 9 ns after a
``SEG_SHIFT`` read is started, in steps of 0.6 ns, so the fabric side learns of
the core reset in every phase of the transfer. The read must end, either with
ERROR or with the working value from before or after the reset. After each
reset the ports must stay not ready for the table clear, and ``SEG_SHIFT`` must
read its reset value of 5.

2.3 Bank testbench
------------------

The subsystem's testbench watches the subsystem's ports only, because
sign-off allows no testbench to reach inside the design. The bank therefore
has a testbench of its own, ``tb/pcr_bank_tb.sv``, which the bank's sign-off
runs as an extra bench for coverage and mutants (seeds 1 and 2). Sign-off does
not count an extra bench at a release, so what it catches is listed apart in
section 5.

The testbench drives the table port and the ring ports of one ``pcr_bank``.
It keeps a model of the 512 table entries and checks every result on
``ret_tab_*`` at the edge after the table SRAM latches the operation, with
``ret_tab_valid`` at no other edge. Each result must echo the operation
(``ret_tab_create``, ``ret_tab_tag``, ``ret_tab_index``) and give the error
bit. A fetch must also give the freed bit and, for a live entry, its fields.
The fields that a create returns are not specified and are not checked. Its
stimulus follows the table-port rules of the specification. Operations go to
twelve hot indices on both SRAMs, 40% repeat the index of the cycle before,
and no operation goes to an SRAM at the edge that writes back the operation
of two cycles before. The payload is random while ``req_tab_valid`` is 0. The
table clear is checked after the first reset and after a reset in mid-run,
when every entry must read as not valid.

The ring ports follow the bank bus rules of the specification, as the
crossbar and fetch scheduler drive them. A write is sent only while the
bench's copy of ``ret_wbuf_full`` from two cycles before is clear, which is
what the crossbar's registered copy gives, and never after writes in both of
the two cycles before. A read is sent only with a credit, one for each of the
``RRQ_DEPTH`` entries of its reader's read-return queue (6, from
``PCR_RRQ_DEPTH``), and the credit comes back at the take. A take names one
reader that has a beat in the bank, never both. The row and data of a write,
and the reader and row of a read, are random while their valid bit is 0.

The testbench also keeps a model of the bank's 512 ring lines, in which a
write takes effect before a read of the same edge and every write of a row
replaces its line, whenever it comes. Every beat on ``ret_beat_*`` is checked
in the cycle after its take, against the line as it stood at the edge of its
read and in its reader's order, and ``ret_beat_valid`` must be 0 in every
other cycle. While two lines cannot have left the write buffer, because their
pairs have been read or written in every cycle since they entered it and
their rows have not been written again, ``ret_wbuf_full`` must be 1.

A ring write of a row drops any line of that row still waiting in the buffer
(specification, bank request and return buses section), so a row can be
written again at any time and the testbench sends such writes freely. The
specification gives no time by which a buffered line reaches its SRAM, and the
model needs none, because its line is always the newest write. The ring's
contents after a reset are not specified, so no line is read after a reset
until it has been written again.

After the first reset and ahead of the random traffic, four scripted rounds
run on each SRAM pair while the table port is idle. In each round the row
under test is written into the buffer with a read of its pair at the same
edge, reads of another row of the pair keep its line waiting, and the row is
written again. The pair is then idle for five cycles, so every line drains,
and the row is read once more. Every round starts and ends with an empty
buffer, and a scripted write that would break the flow rules above fails the
run. The rounds are listed below.

=====  ============================================  ==============================================  =====================================
Round  Old line of the row                           Second write of the row                         Reads of the row
=====  ============================================  ==============================================  =====================================
1      Slot 1, behind a line of the pair in slot 0   Straight to the pair, with a read of the other  Old line waiting, one cycle after the
                                                     pair                                            second write, after the drain
2      Slot 1, behind a line of the pair in slot 0   Into slot 2                                     At the second write, one cycle after
                                                                                                     it, after the drain
3      Slot 1, once the line in slot 0 has drained   Into slot 0, below the old line                 Old line waiting, at the second write,
                                                                                                     one cycle after it, after the drain
4      Slot 2, behind two lines that then drain      Straight to the pair, with a read of the other  Old line waiting, one cycle after the
                                                     pair                                            second write, after the drain
=====  ============================================  ==============================================  =====================================

The ring traffic that follows goes to eight hot rows, four in each SRAM pair,
and to rows written recently. When a read comes with a write, it names the
written row in 40% of cycles, so the write enters the buffer at the edge at
which the SRAM latches the read. The line is then held in the buffer when the
read is served, and the beat must carry the new line. Half of the other reads,
and 30% of the writes, name a row whose line cannot yet have left the buffer,
where there is one. Phases of 64 cycles change the mix, and one kind reads
mostly one pair, which fills the buffer and sets ``ret_wbuf_full``. A reader's
takes stop now and then, so its read-return queue fills to its depth. Ring
traffic stops 24 cycles before the mid-run reset and before the end, and every
beat must have been taken by then. The ring side draws from a generator of its
own, so the table-port stream and its figures are those of the table-only
testbench.

The testbench counts the writes of a row made while a line of that row waits
in the write buffer, split into writes straight to the pair and writes into
the buffer (with a read of the same pair). The scripted rounds give four of
each kind. The count comes from the testbench's own model of the buffer,
because sign-off builds the bank flattened for its mutants and a reference
into ``pcr_bank_ring`` does not build there. At each edge of the model a write
drops the lines of its row, each idle pair drains its lowest-numbered line,
and a write that meets a read of its pair takes the first slot that was free
before the edge. On the RTL of commit b289957 a copy of the testbench that
compared the model's slots with ``buffer_valid`` and the slot rows of
``pcr_bank_ring`` found them equal in all 6,156 cycles of each run. That copy
is not kept.

The figures of one run are listed below, from commit baf575f built with
Verilator 5.046 (``verilator --binary --timing`` of the bank's RTL files, the
two SRAM models and the testbench, run with ``+seed=1`` and ``+seed=2``)
against the RTL of commit b289957, whose ring drops superseded lines. The
table figures equal those of commit ef0c440. A run fails with fewer than 1,000
creates or fetches, 200 frees or 200 operations on the entry of the cycle
before.

======  =======  =======  ========================  =====  =========================
Seed    Creates  Fetches  Refused (error results)   Freed  On the entry just before
======  =======  =======  ========================  =====  =========================
1       1,436    2,767    2,259                     531    768
2       1,475    2,693    2,238                     499    802
======  =======  =======  ========================  =====  =========================

The ring figures of the same runs are listed below. A run also fails with
fewer than 1,000 ring writes or beats, 200 reads of the row written at the
same edge, 200 reads of a line held in the buffer, 100 writes held by the
flag copy, 100 checks of ``ret_wbuf_full``, 100 writes of a row with a line in
the buffer, or 30 such writes of either kind.

======  ======  =====  ==============  ===========  =================  ===========  ======================
Seed    Writes  Beats  Reads of the    Reads of a   Writes held by     Flag checks  Writes of a buffered
                       written row     held line    flag                            row, straight / into
                                                                                    the buffer
======  ======  =====  ==============  ===========  =================  ===========  ======================
1       2,419   3,049  583             578          409                427          222 (84 / 138)
2       2,477   3,316  662             690          502                547          246 (74 / 172)
======  ======  =====  ==============  ===========  =================  ===========  ======================

The RTL of commit d2127cf finds a superseded line by comparing the slots with
the write as registered in the bank, and frees its slot one edge after the
write. With the testbench of commit a03bb71 both runs pass on it, with 2,441
and 2,433 writes, 243 (94 / 149) and 211 (77 / 134) writes of a buffered row,
and 684 and 440 writes held by the flag copy.

Both runs fail on each of the copies of the RTL listed below. The first is the
RTL of commit cefd911, whose ring keeps a buffered line after a newer write of
its row, so the old line is still returned by a read and later drains over the
new one. Each of the others changes one RTL file of commit b289957 by a sed
script, the fifth by the script of the ``hit-bad`` target.

===============================================  ======================================================  ==============
Copy of the RTL                                  First failure                                           Errors, 1 / 2
===============================================  ======================================================  ==============
Commit cefd911                                   Read of the row one cycle after its write straight to   390 / 422
                                                 the pair, with the old line in slot 1 (round 1,
                                                 260.2 ns)
Superseded line kept in the buffer               Same                                                    291 / 308
Superseded line kept in the hit compare          Read of the row at its second write, into slot 2        114 / 140
                                                 (round 2, 272.6 ns)
``ret_tab_create`` stuck at 1                    Echo of the first fetch                                 2,767 / 2,693
Bad copy of the ``hit`` proof (section 5)        Data of a read of the row written at the same edge      583 / 662
That change in slot 0's hit alone                Same                                                    377 / 430
That change in slot 1's hit alone                Same                                                    172 / 201
That change in slot 2's hit alone                Same                                                    34 / 31
``ret_wbuf_full`` stuck at 0                     Flag clear with two lines held                          533 / 758
``ret_wbuf_full`` stuck at 1                     Flag set during the table clear                         548 / 548
===============================================  ======================================================  ==============

In round 1 on commit cefd911 the beat of seed 1 carries ``0d589e195602756e``
(bits 63 to 0) for row 112, the old line, where ``be5de5f90b10b054`` was
written. The second and third copies remove the dropping of superseded slots
from the next valid bits and from the hit compare of ``pcr_bank_ring``
respectively.

The sign-off command's bench and mutant checks were run with the testbench of
commit de81f7f (``signoff run signoff/pcr_bank.toml --only bench,mutants -j
3``). On the RTL of that commit the mutant check fails, because the bank
testbench fails with no mutant on (390 errors on seed 1, as above). On a copy
of the project with the RTL of commit b289957 both checks pass. Its draw
catches 28 of 30 and 19 of 20, and 27 of 30 and 18 of 20 by the subsystem's
testbench alone. Only the bank testbench catches ``req_wr_valid`` stuck at 0
in the dropping of superseded slots, and ``ret_tab_create`` stuck at 1. The
survivors are the chip enable of table SRAM 1 stuck at 1, ``buffer_valid[0]``
stuck at 1 in the slot-take logic, and ``req_tab_valid`` stuck at 1 in the
select of table SRAM 0. Coverage was not run with this testbench.

2.4 Coverage
------------

The sign-off coverage check counts the lines and branches of the RTL reached by
all runs together, against a bar of 90% each. Its figures are listed below.

======================================  ===========  ===========  ==========================================
Testbench                               Lines        Branches     Not reached
======================================  ===========  ===========  ==========================================
Without the AHB-Lite additions          99.7%        99.7%        ``pcr_config_ahb`` lines 83 to 86
With back-to-back transfers and sweep   100.0%       100.0%       None
With the registered buffer hits         100.0%       99.85%       ``pcr_bank_ring`` line 321, the hit side
With reads of buffered lines            100.0%       100.0%       None
======================================  ===========  ===========  ==========================================

The two branches that the first testbench missed are a data phase that finds
the core gone into reset, and a data phase that waits because the acknowledge
of the transfer before is still high. Once the bank registered its buffer
hits, the hit side of its return multiplexer was reached by no run, because
no run read a line while it waited in the buffer (run
``mouflon_pcr_route_tenth``, and 98.5% of the bank's branches in run
``pcr_bank_route_eighth``). The reads of buffered lines in
``test=write_buffer`` reach it. In the sign-off runs ``mouflon_pcr_route_eleventh``
and ``pcr_bank_route_ninth`` the top's draw covers 1,262 of 1,262 lines and
685 of 685 branches, and the bank's 121 of 121 lines and 67 of 67 branches,
with the subsystem's testbench alone as with the bank testbench. On the
current RTL, run ``mouflon_pcr_route_seventeenth`` covers 1,307 of 1,307 lines
and 722 of 722 branches of the top, and the bank's sign-off run of the same
build 128 of 128 lines and 69 of 69 branches of the bank. No code is
excluded.

2.5 Rows written again while buffered
-------------------------------------

Up to commit cefd911 a bank drained a buffered line after any newer write of
its row, and the specification forbade writing a row again while an earlier
write of it could still wait in the buffer. The top relied on the ring
wrapping first and held no write back until the older line had drained. The
run ``test=write_buffer`` ends
with four streams of 2,500 cycles, each from an empty 128-line ring
(``SEG_SHIFT`` 1) at line bases 0, 128, 256 and 384. ``hull0`` alone writes
one-beat records. Every line of pair 0 in bank 0 (line 0 modulo 8) takes a
record of 32 references, which both readers fetch in turn, and ``tile0``
fetches every other record once in between. Pair 0 is then read in most
cycles. It drains one buffered line at a time from its lowest-numbered slot,
and the next pair-0 write refills that slot, so a line in slot 1 can wait until
the ring has wrapped and its row is written again. A line that drains after the
newer write leaves the old data in the ring SRAM, and every beat is checked
against its record as in the other runs.

The buffer cannot be seen from the ports, so each stream must instead hold
``hull0`` back in at least 500 cycles. A copy of the testbench with 16
references per hot record holds it back in 127 to 151 cycles and fails that
check. The streams also run alone as ``test=rewrite``, which is not one of the
sign-off runs.

The results on the RTL of commit cefd911 and of commit b289957, whose buffer
drops a waiting line of a row that is written again, are listed below. They
come from Verilator builds of the testbench of commit 76a851a, made as
``make check-latency`` makes its build and run with ``+period_ns=0.8888``.
The rewrites were counted by a build with the buffer monitor of commit 52d9a3a
added back. The monitor counts ring writes of a row while a valid slot of the
same bank holds that row and does not drain at that edge. Sign-off rejects it
in the testbench because it reaches inside the design.

==========================  =======  ========  ==============  ==========================================
Run                         RTL      Rewrites  Least hull0     Result
                                               wait (cycles)
==========================  =======  ========  ==============  ==========================================
``write_buffer``, seed 1    cefd911  2         707             Fails, 64 errors, patch 274, bank 0 row 4
``write_buffer``, seed 3    cefd911  2         828             Fails, 64 errors, patch 1103, bank 0 row 46
``rewrite``, seed 1         cefd911  4         Not printed     Stopped at 100 errors, patch 274, row 4
``write_buffer``, seed 1    b289957  2         872             Passes
``write_buffer``, seed 3    b289957  1         756             Passes
``rewrite``, seed 1         b289957  4         910             Passes
==========================  =======  ========  ==============  ==========================================

On commit cefd911 the errors printed (the first 30 of each run) are all data
mismatches of one hot record. In the ``test=write_buffer`` run with seed 1,
bank 0 row 4 is written at cycle 17,927 while slot 1 has held the
older line of the row for 427 cycles. The first beat read back, at cycle
17,942, is the OR of the two buffered lines of the row, and the later beats
carry the old line. Both ``test=write_buffer`` runs therefore fail on that RTL.
Since commit b289957 a write of a row drops any line of that row still waiting
in the buffer, and the proof ``newest`` (section 5) shows that every read of a
row returns its newest write. Over seeds 1 to 6 of both tests,
every run on both RTLs counted at least one rewrite, and every run on commit
cefd911 failed on a data mismatch. ``signoff run signoff/mouflon_pcr.toml
--only design,bench`` at commit 76a851a passes its design check and fails its
bench check on exactly the two ``test=write_buffer`` runs (14 of 16 items).
With the RTL of commit b289957 in place of the RTL folder, both checks pass.
At commit d2127cf, whose buffer frees a superseded slot one edge after the
write, ``signoff run signoff/mouflon_pcr.toml --only bench`` passes 16 of 16,
and ``make check-rewrite`` (section 5) counts 4 rewrites and passes.

3 Four-state reset check
========================

``make check-reset-x`` simulates the design in Icarus Verilog, which keeps
unknown values that the two-state testbench resolves. The testbench
``checks/reset_x/reset_x_tb.sv`` instantiates ``mouflon_pcr`` with every input
at a known value and every ready input low, so a valid register without its
reset can't be cleared by a handshake. Both resets are held for 12 core cycles
and released. Every control output is then sampled at each falling edge of
``clk`` and ``hclk`` for 400 core cycles, past the table clear, and must be 0 or
1. The run also requires the hull and tile ports to become ready. The last
line is ``RESET-X PASS`` or ``RESET-X FAIL`` with the outputs that were unknown.

The outputs checked are listed below. The payload buses (``tileN_rsp_data``,
``hull_free_patch``, ``axi_awaddr``, ``axi_wdata``, ``axi_araddr``,
``ahb_hrdata`` and ``scan_out``) are not checked, because a data register
qualified by a valid bit has no reset.

=====================  =====================================================================================
Interface              Outputs
=====================  =====================================================================================
Hull writers           ``hull0_ready``, ``hull1_ready``, ``hull_free_valid``
Tile readers           ``tileN_req_ready``, ``tileN_rsp_valid``, ``tileN_rsp_last``, ``tileN_rsp_error``
AXI4 write             ``axi_awvalid``, ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_wvalid``, ``axi_wstrb``, ``axi_wlast``, ``axi_bready``
AXI4 read              ``axi_arvalid``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rready``
AHB-Lite               ``ahb_hreadyout``, ``ahb_hresp``
=====================  =====================================================================================

The check runs on two views. ``check-reset-x-rtl`` takes the RTL files of
``design.json`` with the SRAM models in ``sim/``.
``check-reset-x-netlist`` takes the synthesized netlists of the top and the bank
(``1_synth.v`` of each level). Their cells are modelled by
``checks/reset_x/liberty_models.py``, which writes zero-delay models of the
cells the netlists use from the function, ff and clock-gate groups of the kit's
typical RVT Liberty files, under the build folder.

``make check-reset-x-bad`` simulates the RTL with
``tests/cases/reset_x_free_valid.patch`` applied, which removes the reset of the
register behind ``hull_free_valid``. It passes only when the check fails and
names that output.

3.1 Results
-----------

The check was run on the RTL and on the synthesized netlists of both levels at
commit 861bc49, with the results listed below.

=========  ======  =============================================================================================
View       Result  Outputs unknown after reset
=========  ======  =============================================================================================
RTL        PASS    None of the 28
Netlists   PASS    None of the 28
Bad patch  FAIL    ``hull_free_valid``, as ``check-reset-x-bad`` expects
=========  ======  =============================================================================================

The first run failed on six outputs, whose registers were loaded with a beat or
a burst and had no reset: the last and error bits of each tile response head,
and the burst length and last-beat bit of the spill engine. Those four registers
now have a reset. The ports become ready 262 core cycles after the release in
both views.

4 Ring read latency check
=========================

The ``test=latency`` run measures the ring read latency, from the edge that
accepts a tile request to the edge that accepts the first response beat, for
every pair of line bank and table bank and for both readers. It prints one
line for each bank with the latency of each reader with that bank holding the
line and with it holding the table entry. A figure that varies is printed as a
range. The run fails when any figure differs from the others or from the 7
cycles of the specification's read pipeline. An example line is given below.

.. code-block:: text

   LATENCY bank 2 (u_bank_sw) tile0 7 tile1 7 as line bank, tile0 7 tile1 7 as table bank

``make check-latency`` builds the testbench with Verilator, runs the
``test=latency`` entry of ``design.json`` with the first clock's period, and
reads its log with ``checks/latency/latency_check.py``. It passes only when all
four banks show one and the same latency for both readers in both roles, that
latency is at most 8 cycles, and the run ended with ``BENCH PASS``.
``make check-latency-bad`` runs the script on two logs under ``tests/cases/``,
one with bank 2 a cycle slower and one with 9 cycles in every bank, and passes
only when each is rejected for its own reason.

5 Other checks
==============

The other checks are listed below with their state.

==============================================  ==========================================  ==========================
Check                                           Where                                       State
==============================================  ==========================================  ==========================
Protocol and table-pipeline model checks        ``make model``                              Run, outside CI
Reference-model cases                           ``make test-model``                         In CI
Mutants of the sign-off draw                    ``make bench``                              In CI
Floorplan and scan settings check               ``make ci-flow``                            In CI
Flow checks on bad inputs                       ``make flow-checks-bad``                    In CI
Early sign-off of constraints and taps          ``make early``                              In CI
Gate-level simulation of both netlists          ``signoff run`` (gatesim)                   Full runs, ``runs/``
Coverage of lines and branches                  ``signoff run`` (coverage)                  In CI, section 2.4
Four-state simulation of control outputs        ``make check-reset-x``                      In CI, section 3.1
Fixed ring read latency of every bank           ``make check-latency``                      In CI, 7 cycles
Rewrite streams reach buffered rows             ``make check-rewrite``                      In CI, 4 rewrites
Planted faults caught by the testbench          ``make bench`` (``faults``)                 In CI, below
Scan shift through every chain                  ``make check-scan``                         Section 6
Flat timing, ports against 595 ps registers     ``make check-flat``                         Section 7
Clock insertion and skew across both levels     ``make check-clock``                        Section 7
SLVT share and utilization                      ``make check-cells``                        Section 7
IR drop shared between the levels               ``make check-ir``                           Section 7
Proofs of RTL properties                        ``make formal-proofs``                      In CI, proofs below
==============================================  ==========================================  ==========================

``make formal-proofs`` runs seven proofs with SymbiYosys, each by k-induction
with every input free unless stated, and each also on a bad copy of the RTL,
on which the proof must fail and does:

* ``hit``: the bank registers its buffer hits from the next slot rows, valid
  bits and read row (specification, clock tree section). Every registered copy
  of the hits equals the compare of the registered valid bits, slot rows and
  read row that it replaced (``pcr_bank_ring``, the ring SRAMs returning any
  data). The bad copy's hit compare lacks the term of a slot that loads the
  incoming write. The subsystem's testbench passes on that bad copy, because
  none of its runs reads a row in the same cycle as a write of the same row
  enters a bank's buffer. Its ``test=write_buffer`` runs read buffered lines
  only after the write has entered the buffer. The bank testbench makes that
  read in 586 and 545 cycles of its two runs, and both runs fail on the bad
  copy at commit ef0c440 (section 2.3).
* ``newest``: every read of a ring row returns the newest write of that row,
  whatever waits in the write buffer and however long (``pcr_bank_ring``,
  ``formal/ring_newest.sv``). One row is chosen freely and followed. The script
  turns the SRAM wrappers into ports, and their read data is tied only to a
  shadow of the followed row, written from the SRAM pins. The top's flow
  control of ring writes is assumed as the specification states it (no write
  while the registered ``ret_wbuf_full`` is set, no third write in three
  edges), and ``rst_n`` is low only in the first cycle. The harness asserts,
  over the slots that are valid and not stale, that at most one holds the
  row, that such a slot holds the newest data and that the SRAM shadow holds
  it otherwise, and it asserts the occupancy bound that keeps the three slots
  from overflowing. The proof closes at depth 6 in 13 s at commit d2127cf.
  The bad copy keeps a superseded line valid, and the base case fails at
  step 3. The RTL of commit cefd911, a copy whose stale slot may drain, a copy
  whose same-edge write leaves the old line's hit, and a copy whose beats
  ignore the buffer hits also fail it (runs outside ``make formal-proofs``).
* ``ask``: a reader queue picks between the busy answers for its candidate's
  patch and its ask patch from flops only (``pcr_fetch_queue``). The pick
  equals the candidate's valid and pending bits, as
  formed before, given the scheduler's rule that ``fast_went`` follows a cycle
  with a fast want; without that assumption the proof fails, since an arrival
  that waits never went fast only by that rule. The bad copy lets a waiting
  arrival ask without being valid.
* ``skid``: a hull port keeps the wide part of its head and spare beats in two
  entries written at every push (``pcr_hull_port``). The spare is empty at
  every push, the entry pointers follow the beats held, and the head and spare
  data equal those of registers loaded as before the entries. The bad copy
  takes the spare's term out of ``ready`` while idle.
* ``slot-take``: the bank ring with the surviving mutant of the third
  write-buffer slot's take, under which slot 2 also takes the write inputs
  while slot 0 is free, equals the RTL at its ports (``pcr_bank_ring``). The
  two copies stand side by side in ``formal/ring_equivalence.sv`` with every
  input shared. The script turns their SRAM wrappers into ports, so both read
  one set of free data. That data stands for any SRAM contents only while the
  SRAM pins of the copies agree, which is asserted with the ports. The buffer's
  valid bits, its valid slots, the drain choices, the hits and the read
  registers are held equal too, because a line can wait in the buffer for any
  number of cycles and the ports alone are not inductive. The proof closes at
  depth 6 in 38 s, and the eight targets of ``make formal-proofs`` take 52 s
  together at commit d398d3b. The bad copy marks slot 2 valid while slot 0 is free, and
  the base case fails at step 4, where the copies' valid bits part.
* ``table-ce``: the bank table with the surviving mutant that enables table
  SRAM 1 in every cycle equals the RTL at its ports wherever ``ret_tab_valid``
  qualifies the result fields (``pcr_bank_table``). ``ret_tab_valid``,
  ``ret_clear_done`` and the echoes of the operation, source and index are
  equal in every cycle, and the other result fields whenever ``ret_tab_valid``
  is 1. The table's outputs are bank ports and share no logic with the ring or
  the read return, so the same holds at the bank's ports. The crossbar reads
  the fields only while a bank's ``ret_tab_valid`` is 1. It gates a create
  result with ``ret_tab_valid`` and selects a fetch result by the grant two
  edges before, which is the table's fixed latency (specification, bank
  request and return buses section). The two copies stand side by side in
  ``formal/table_equivalence.sv`` with every input shared, ``rst_n`` included,
  and no rule of the crossbar is assumed, so an operation can arrive during
  the table clear or at an SRAM that is being written back. The copies start
  from one free state, flops and SRAM contents alike. That covers the state
  after reset and every later one, whereas a start in reset would keep a short
  base case inside the 256-cycle clear. The script turns the SRAM wrappers into
  ports. One memory per table SRAM stands for the macros of both copies and is
  written from the first copy's pins. This is sound because the write enable,
  address and data of the two copies are asserted equal, so the memory holds
  what each copy's macro would hold. Each copy loads its own read register from
  that memory on its own enable, and a read in the cycle of a write returns the
  old word, as the SRAM model does. The operation and write-back registers are
  held equal, as are the read register of the SRAM that a valid operation uses
  and the write-back entry while it can be written or bypassed. These
  assertions are inductive at depth 1. The script's depth is 2, so that a bad
  copy's failure at step 1 falls in the base case. The proof takes under 1 s,
  and the twelve targets of ``make formal-proofs`` take 62 s together at
  commit ea246bc. The bad copy takes the bypass without its SRAM term, and the
  base case fails at step 1, where the copies' ``ret_tab_segment`` part.
* ``table-select``: the same holds for the surviving mutant that selects table
  SRAM 0 by ``req_tab_index[0]`` alone, so that SRAM also reads in idle cycles,
  with the same harness, depth and time. The bad copy writes back the entry as
  read, before its update, and the base case fails at step 1, where the
  copies' write data to SRAM 0 part.

Both table proofs need the ``ret_tab_valid`` condition. With the result fields
compared in every cycle, the base case of each fails at step 2 on the fields
(a depth-4 run on a copy of the harness, outside ``make formal-proofs``).

The mutant draws of both levels pass. The top's draws of runs
``mouflon_pcr_route_eleventh``, ``mouflon_pcr_route_fifteenth``,
``mouflon_pcr_route_sixteenth`` and, on the current RTL,
``mouflon_pcr_route_seventeenth`` catch 30 of 30 and 20 of 20. The bank's draw
left four survivors in run ``pcr_bank_route_eighth`` (28 of 30 and 18 of 20
caught), before the bank testbench and the reads of buffered lines. In run
``pcr_bank_route_ninth`` it catches 29 of 30, and the command proved the
slot-take mutant equivalent, as ``slot-take`` does. The control draw catches
19 of 20 with the bank testbench and 18 of 20 by the subsystem's testbench
alone, which is what counts at a release. The bank's draw runs in its full
sign-off, not in CI.

In the bank's sign-off run of ``pcr_bank_route_tenth``, with the ring-port
testbench, the draw catches 28 of 30 and 18 of 20 by the subsystem's
testbench alone, with the same three survivors as in the runs below.

With the dropping write buffer (RTL of commit d2127cf), the bank's sign-off run
of ``pcr_bank_route_fourteenth`` catches 28 of 30 and 19 of 20 (27 and 18 by
the subsystem's testbench alone), with the same three survivors, and the top's
draw at commit 055cdef (``signoff run signoff/mouflon_pcr.toml --only
lock,design,bench,mutants,coverage``) catches 30 of 30 and 20 of 20, with
1,269 of 1,269 lines and 687 of 687 branches reached.

With the ring ports in the bank testbench, the sign-off command's bench,
coverage and mutant checks were run at commit ef0c440 (``signoff run
signoff/pcr_bank.toml --only bench,coverage,mutants -j 3``), and the
mutant check once more on its own. In both runs the draw passes with the
same three survivors, catching 28 of 30 and 19 of 20 (18 of 20 by the
subsystem's testbench alone). The command did not finish its proof of
the slot-take mutant in either run, so that mutant counts as a survivor and
none is replaced. Lines and branches stay at 121 of 121 and 67 of 67. The
bank testbench's own runs of that draw, repeated from the check's build for
each mutant, fail on 47 of the 50 mutants, all but the three survivors
(one of the 47 on seed 2 only). The bank testbench alone therefore catches
as many as both testbenches together. The four mutants are listed below.

==================================================  ==========================================================
Mutant                                              State
==================================================  ==========================================================
``ret_tab_create`` stuck at 1                       Caught by the bank testbench (run ``pcr_bank_tb.seed=1``).
                                                    The subsystem's bench cannot see it, because the crossbar
                                                    reads the bit only with ``ret_tab_valid`` and bit 1 of the
                                                    returned tag.
``buffer_valid[0]`` stuck at 1 in the third         Survives the draw, proved equivalent at the ring's ports
write-buffer slot's take                            by ``slot-take``. Slot 2 then also takes the write inputs
                                                    while slot 0 is free, and a free slot is read nowhere.
``u_table.u_table_1.ce`` stuck at 1                 Survives the draw, proved unobservable at the bank's ports
                                                    while ``ret_tab_valid`` qualifies the fields, by
                                                    ``table-ce``. It adds reads of table SRAM 1 in idle cycles.
``req_tab_valid`` stuck at 1 in ``select_0``        Survives the draw, proved unobservable at the bank's ports
                                                    while ``ret_tab_valid`` qualifies the fields, by
                                                    ``table-select``. Table SRAM 0 then reads in idle cycles
                                                    too, row 0 while the crossbar grants nothing.
==================================================  ==========================================================

The last two can be seen only as changes of ``ret_tab_*`` while
``ret_tab_valid`` is 0, as ``table-ce`` and ``table-select`` prove. The
unmutated RTL does not keep those outputs still while ``ret_tab_valid`` is 0,
so no testbench check can catch them, and the specification states no such
property. Those changes were measured with a probe of the four banks' ports
in a copy of the subsystem's testbench (a probe that sign-off would not
accept in the testbench itself), over all twelve runs of the testbench of
commit cffb4b8. The changes of ``ret_tab_*`` at edges where
``ret_tab_valid`` is 0, summed over the four banks, are listed below.

=================================  ======  ===================  =============  ===========  ========
Run                                Total   Where a result ends  Between idles  Table clear  In reset
=================================  ======  ===================  =============  ===========  ========
``test=sustained``                 12,279  11,356               919            0            4
``test=latency``                   2,136   2,059                73             0            4
``test=random +seed=1``            4,793   4,583                206            0            4
``test=random +seed=2``            5,154   4,908                242            0            4
``test=core_reset +seed=1``        2,247   2,057                105            70           15
``test=fabric_reset +seed=4``      1,604   1,530                70             0            4
``test=full_ring``                 1,761   1,753                4              0            4
``test=stall +seed=5``             2,752   2,648                100            0            4
``test=pending``                   3,501   3,435                62             0            4
``test=refill``                    1,577   1,565                8              0            4
``test=write_buffer +seed=1``      12,215  11,808               403            0            4
``test=write_buffer +seed=3``      12,264  11,865               395            0            4
=================================  ======  ===================  =============  ===========  ========

The operation register loads ``req_tab_*`` in every cycle, and the crossbar
drives them to zero while it grants nothing, so the echo and error bits go to
their idle values at the edge after the last result. The fields then follow
the table SRAM output, which a write-back or the bypass of the last entry can
change in idle cycles. During the table clear after ``rst_n`` in mid-traffic,
the SRAM output steps through the old entries.

``make check-rewrite`` shows that the ``test=rewrite`` streams of section 2.5
reach the hazard they are written for. It builds the testbench with Verilator
as ``make check-latency`` does, under the top ``pcr_rewrite_tb`` of
``checks/rewrite/rewrite_monitor.sv``, which instantiates ``mouflon_pcr_tb``
and one monitor per bank. The monitors stay outside the testbench files,
because sign-off rejects a testbench that reaches inside the design. While the
ring is out of reset, a monitor counts every ring write whose row is held by a
valid slot of its bank's write buffer that does not drain at that edge, once
per write. The run is ``+test=rewrite +seed=1`` with the first clock's period.
``checks/rewrite/rewrite_check.py`` passes the log only when no error was
printed, the run ended with ``BENCH PASS`` and the four banks count at least
one such write together. ``make check-rewrite-bad`` runs the script on two logs
under ``tests/cases/``, a passing ``test=random +seed=1`` run that counts none
and the run on the RTL of commit cefd911, and passes only when each is rejected
for its own reason.

The results of ``make check-rewrite check-rewrite-bad THREADS=3`` at commit
f20bc84 are listed below. The cefd911 row is the same command on a copy of the
tree with that commit's ``pcr_bank_ring``.

========  ========  ========================================  ===================================================
RTL       Rewrites  Rows of bank 0 and hold before the write  Result
========  ========  ========================================  ===================================================
f20bc84   4         4, 36, 68, 106, held 405 to 461 cycles    PASS
cefd911   4         4, 4, 38, 68, held 413 to 894 cycles      FAIL, ``BENCH FAIL 100 errors``, the first a data
                                                              mismatch of patch 274 (bank 0 row 4) at cycle 1,459
========  ========  ========================================  ===================================================

Banks 1 to 3 count none, since the streams load only pair 0 of bank 0. On
commit cefd911 row 4 is counted twice, because its stale line is not dropped
and still waits when the row is written again 441 cycles later. The build takes
52 s with three threads and the run 0.15 s. Both bad logs are rejected for
their own reasons. The binary of that build, run on each of the twelve
``design.json`` entries with the same period, counts 2 rewrites in
``test=write_buffer +seed=1``, 1 in ``test=write_buffer +seed=3`` and none in
the other ten, all of which pass. The count shows only that the hazard is
reached. Whether the newest data is returned afterwards is left to the
testbench's data checks and to the proof ``newest``. The check is not part of
sign-off, and it depends on the names ``buffer_valid``, ``slot_drain`` and
``slot[i].row`` inside ``pcr_bank_ring``, so a renamed signal fails its build.

Each ``[[fault]]`` of ``signoff/mouflon_pcr.toml`` is a patch under
``tests/faults/`` that the sign-off command's ``faults`` check plants in a copy
of the project, where the named bench run must go from pass to fail. ``make
bench`` runs that check, so it is in CI. The one fault there,
``hull_held_read_reset.patch``, takes the reset of ``held_read`` out of
``pcr_hull_port``: the read pointer of a hull port's queue of create results
then keeps its value through ``rst_n`` while the write pointer and the count
are cleared, and after the release each queued result is read from an entry
that an earlier result wrote. Only a core reset at which the
pointer stands away from 0, followed by queued results whose outcomes differ
from those entries, shows it at the ports, as a count-0 record reported on
``hull_free`` after a live-ID header or a free count-0 record that is never
reported. The count-0 rounds at the end of ``test=core_reset`` make both. On
the patched copy that run fails with ``BENCH FAIL 10 errors in core_reset``,
the first ``hull_free reports patch 1511 after 0 of its 1 fetches`` at cycle
11,194, and on the unpatched copy it passes (``signoff run
signoff/mouflon_pcr.toml --only faults``, sign-off 1.6d, on the RTL of commit
52fa849 and the testbench of the commit that adds the fault).

6 Scan shift simulation
=======================

``make check-scan`` traces every chain in the final netlists from its
``scan_out`` back through buffers, scan flops and the bank instances to its
``scan_in``, and then shifts twice the longest chain plus 64 random bits
through all chains at once in Icarus, with ``scan_en`` and ``test_mode`` at 1
and both resets released. The cell models are written at run time from the
function strings of the kit's Liberty by ``checks/scan/liberty.py``. The check
fails on a chain that cannot be traced or loops, a scan flop on no chain or on
two, a chain that mixes ``clk`` and ``hclk``, a chain that ends on a
synchronizer's first stage, and any mismatch or unknown at a ``scan_out``. The
bank is simulated whole. At the top, only the logic that can reach a
``scan_out`` in shift mode is simulated, in three parallel runs, and every pin
cut off from it reads as unknown, so a flop that still depends on one fails the
check. ``make check-scan-bad`` runs the check on five copies of a real netlist,
each with one fault written by ``tests/cases/scan_bad_netlist.py`` (a broken SI
connection, two swapped SI connections, SE tied low, a chain across both
clocks, a chain ending on a synchronizer stage), and passes only when each is
rejected for its own reason.

7 Physical checks of the targets
================================

The targets that the sign-off command does not measure are checked by short
scripts on the sign-off runs' final netlists, parasitics and reports, listed
below. Each has a ``-bad`` target with an input under ``tests/cases/`` that it
must reject.

=================  ==============================================================================
Target             ``make`` target and method
=================  ==============================================================================
Flat timing        ``check-flat``: both levels' final netlists and SPEF files in ``sta``,
                   ``read_spef -path`` for each bank, func and shift at SS and FF, and the hull
                   and tile ports also against external registers clocked at 595 ps at SS and,
                   at FF, at 595 ps times the ratio of the design's mean register clock
                   arrival at FF to that at SS; slew at every cell pin of both levels against
                   its Liberty limit, since the bank's timing views carry no limit on their
                   pins and the top's sign-off does not see the edge that a top wire brings
                   to a bank's input cells (bad inputs: a bank pin held to 50 ps, and every
                   pin held to 60 ps of slew)
Insertion, skew    ``check-clock``: arrival at every flop and SRAM clock pin of both levels from
                   ``clk``, at most 595 ps, 350 ps inside a bank from its clock pin, and skew
                   over all of those pins at most 100 ps (bad inputs: a bank clock gate slowed
                   to 1 ns, and the reorder-buffer SRAM's clock pin made 150 ps late, which
                   must end the skew)
SLVT, utilization  ``check-cells``: SLVT cells at most 25% of each level and of the whole;
                   utilization against the bank's starting 53%
IR drop            ``check-ir``: each level within its share (bank 1.0%, top 2.0%) and the sum per
                   rail within 3%
=================  ==============================================================================
